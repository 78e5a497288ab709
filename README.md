# Awka-AME

Awka-AME is the affine motion estimator of a VVC/AV1 encoder core. For each
coding unit of 16 or 32 luma samples in each direction it searches a 128x128
reference window at quarter, half and full resolution and returns the two
control-point vectors of the four-parameter affine model at 1/16 sample with
their cost, bit-exact to the model in `model/`. It is hardened as one flat
ASAP7 macro at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV, with nine
SRAMs, about 50,000 placed cells and 988 spare cells for metal-only ECOs.

![Routed layout](doc/layout.png)

**Status: SIGNOFF PASS, release 1.0.** Release 1.0 is commit 2142a21. From
a fresh clone of it, `make signoff` (a clean build to GDS, the hand-off views,
the project's own checks and the whole sign-off) and `signoff run
signoff/ame.toml --release` both gave SIGNOFF PASS with 31 checks passed, and
`make handoff` then had nothing left to build (record "Release 1.0" in
`runs/`). The RTL and the outline are frozen (see the specification's "RTL
freeze").

## Targets and measured results

Figures are from the sign-off runs of release 1.0 (commit 2142a21), which
equal those of the whole run of the same layout recorded in "Whole sign-off
of the closure layout", unless the row names another source. The SRAMs
have typical timing views only, so the timing, power and IR figures that rest
on them are estimates.

| target | specification | measured |
| --- | --- | --- |
| setup slack, func, SS / TT / FF | at least 0 at 943 ps | +58.7 / +211.4 / +266.4 ps |
| hold slack, func, SS / TT / FF | at least 0 | +19.5 / +10.7 / +4.0 ps |
| setup and hold, mode shift (100 MHz) | at least 0 | +762.1 ps setup at SS, +4.0 ps hold at FF |
| cost loop | one cycle | one cycle (`ame_sad_cost`), within the setup slack above |
| clock insertion at SS, every flop and SRAM clock pin | at most 350 ps | latest 288.1 ps (`make check-insertion`) |
| clock skew, port registers from the mean | sign-off limits | 22.9 ps skew, 8.7 ps at most |
| full-level candidate (`bench_full_candidate_cycles`) | 320 cycles | 320 |
| die area (`die_area_um2`) | 34,168 to 34,170 um2 | 34,169 um2, die 225.18 x 151.74 um |
| utilisation, 3:2 outline | 53% | 52.4%, core 220.86 x 147.42 um |
| placed cells | about 48,000 | 50,813 with taps; 49,620 cells of the design, 988 spares, 359 of them hold cells |
| SLVT share | at most 35% of cells | 9.0% (`make check-vt`) |
| static IR drop, with the SRAM estimates | 2% per rail | 0.34% (2.4 mV) |
| power, workload run at TT | | 87.3 mW, 66.7 mW of it in the SRAMs |
| router violations, DRC, LVS | none | 0, 0, clean |
| coverage | 90% lines and branches | 98.7% lines, 97.9% branches |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) |
| scan | eight chains | 7 on clk of 1,325 or 1,326 flops, 1 on reg_clk of 741, shift verified (`make check-scan`) |

The worst paths of the layout, from the flow's own reports after the ECO stage
(`make triage`, on the router's extraction, which reads setup about 30 ps
below sign-off's):

| check | class | from, to | slack |
| --- | --- | --- | --- |
| setup at SS | crossing, flow constraints only | `scan_en` to `u_regs.u_status_gate` | +27.0 ps |
| setup at SS | register to register | `u_level_seq` to `u_level_seq` | +52.9 ps |
| setup at SS | register to register | `u_level_seq` to `u_level_seq.u_rz_rotator` | +63.4 ps |
| setup at SS | register to register | `u_datapath.u_interp_v` to `u_datapath.u_sad_cost` | +68.5 ps |
| hold at FF | register to register | `u_datapath.u_row_align` to `u_datapath.u_interp_h` | +4.7 ps |
| hold at FF | input | `cu_data` to `u_cu_loader` | +5.2 ps |
| hold at FF | scan link | `u_regs` to `u_regs.u_status_req_sync` | +5.4 ps |

The record "Hold repair at its cause" gives the whole triage, the three worst
paths with their clocks, and what to try next on each group.

## Hand-off views

`make handoff` builds the views from the final layout into
`build/ame/handoff/`, each step only when its inputs change. The integration
notes (`doc/integration.rst`) tell how to use them.

| view | file | committed |
| --- | --- | --- |
| layout | `ame_top.gds` | no |
| abstract | `ame_top.lef` | `views/ame_top.lef` |
| routed netlist | `ame_top.v` | no |
| parasitics, as sign-off extracts them | `ame_top.spef` | no |
| timing models at SS and FF | `ame_top_ss.lib`, `ame_top_ff.lib` | `views/` |
| block constraints at SS and FF | `ame_top_ss.sdc`, `ame_top_ff.sdc` | `views/` |
| timing reports, SS and FF, both modes | `reports/*.rpt` | no |

Sign-off's rebuilt check holds the committed views equal to a rebuild. The
models agree with the flat port timing within 1.6 ps at both corners (record
"Hand-off views against the layout").

## What is closed and what is open

Closed: the specification and interface, the bit-exact model, the whole RTL
at full size with `LANES = 8`, the testbench, the layout from synthesis to
GDS with scan, clock tree, spare cells and the post-route ECO stage, the
hand-off views, and every check of the whole sign-off run.
`signoff/pending` is therefore empty and absent.

Open:

- Six mutants survive that cannot be seen at the ports (the testbench guide
  gives the reason for each).
- The cost saturation at 2^20 - 1 cannot be reached by any input (the
  largest cost is 326,655).
- The CU loader has 9,241 cells against a plan of 2,500, because its staging
  stores are flops. With it the placed count is 50,813, above the planned
  about 48,000, although hold repair now adds only 359 cells.
- The ECO stage times the flow's constraints only, so a hold miss that only
  mode `shift` sees is left to sign-off, and its repair of a slew,
  capacitance or fanout limit alone has not been exercised.
- The timing models cover mode `func`; mode `shift` is given by the timing
  reports. The LEF carries no antenna figures.
- The equivalence proof's run time depends on its wall budget (900 s gave no
  answer, 1,800 s proves in under a minute).

Sign-off is the installed `signoff` command; only SIGNOFF PASS is signed off.
Items not met stand in `signoff/pending` with their figures. The own checks
of the checks guide (scan shift, four-state reset on the RTL and the routed
netlist, insertion, Vt share) stand beside it, each shown failing on a bad
input.

## Using the repository

You need the installed sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their
versions and the step each one runs. OpenROAD, Yosys, Verilator, KLayout and
Python 3 with NumPy do the rest.

| command | what it does |
| --- | --- |
| `make ci` | the test command, which `.ci/run` calls: model unit tests, regenerated cases, `signoff --only lock,design,bench,coverage,mutants`, the flow through placement with the placed-design check, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check |
| `make bench` | every testbench run in Verilator |
| `make place`, `make route`, `make gds` | the flow into `build/ame/`, each stage rerun only when its inputs change; `make gds` includes the ECO stage |
| `make handoff` | the hand-off views |
| `make triage`, `make hold-census` | the worst endpoints by unit and class, and the hold cells by stage |
| `make signoff` | everything from a clean build to GDS, the views, the own checks and the whole sign-off |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, hold margin and spare cells
- `doc/interface.rst`: ports, streams and registers
- `doc/integration.rst`: the integration notes
- `doc/design_review.rst`: the review findings and what covers each
- `doc/testbench.rst`: the testbench runs and the surviving mutants
- `doc/checks.rst`: the project's own checks
- `runs/`: the run table and the records of runs that decided something
- `tools/README.rst`: the tools, their versions and the step each runs
