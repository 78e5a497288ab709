# Awka-AME

Awka-AME is the affine motion estimator of a VVC/AV1 encoder core. For each
coding unit of 16 or 32 luma samples in each direction it searches a 128x128
reference window at quarter, half and full resolution and returns the two
control-point vectors of the four-parameter affine model at 1/16 sample with
their cost, bit-exact to the model in `model/`. It is hardened as one flat
ASAP7 macro at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV, with nine
SRAMs, about 50,000 placed cells and 988 spare cells for metal-only ECOs.
Release 1.1 adds `early_exit_off` (bit 14 of `SEARCH`), which holds a CU's
search time fixed for its shape and configuration, as a metal-only ECO of
release 1.0.

![Routed layout of release 1.1](doc/layout.png)

**Status: SIGNOFF PASS, release 1.1 (commit e70a02a).** Release 1.1 is the
ECO layout that `make eco-all` builds in `build/eco/` from the 1.0 layout.
From a fresh clone of e70a02a, `make signoff` gave SIGNOFF PASS for `ame`
and for `ame_eco`, with 31 checks passed each, and `signoff run
signoff/ame_eco.toml --release` gave SIGNOFF PASS with 31 passed (record
"Release 1.1" in `runs/`). Later commits change only documents and records.
Release 1.0 (commit 2142a21) stays buildable from the same tree: `rtl/`,
`tb/`, `model/` and `tests/cases` are as released, and `make gds` rebuilds
its layout in `build/ame/` exactly. The 1.1 changes to RTL, model, testbench
and cases are patches in `eco/`, applied to a copy. The RTL and the outline
are frozen (see the specification's "RTL freeze").

## Targets and measured results

Figures of 1.1 are from the whole sign-off run of `signoff/ame_eco.toml`
with `--record`, on the layout of commit 139485a (record "Release 1.1 ECO on
the spare cells"), unless the row names another source. Those of 1.0 are from
the release run of commit 2142a21. The SRAMs have typical timing views only,
so the timing, power and IR figures that rest on them are estimates.

| target | specification | 1.1 | 1.0 |
| --- | --- | --- | --- |
| setup slack, func, SS / TT / FF | at least 0 at 943 ps | +58.7 / +211.8 / +266.4 ps | +58.7 / +211.4 / +266.4 ps |
| hold slack, func, SS / TT / FF | at least 0 | +19.5 / +10.5 / +4.0 ps | +19.5 / +10.7 / +4.0 ps |
| setup and hold, mode shift (100 MHz) | at least 0 | +762.3 ps setup at SS, +4.0 ps hold at FF | +762.1 ps, +4.0 ps |
| cost loop | one cycle | one cycle, +109.3 ps setup at SS (`make eco-timing`) | one cycle, +109.5 ps |
| clock insertion at SS, every flop and SRAM clock pin | at most 350 ps | latest 285.6 ps (`make eco-checks`), new flops 157.1 to 274.5 ps (`make eco-timing`) | 288.1 ps |
| clock skew, port registers from the mean | sign-off limits | 8.7 ps at most | 8.7 ps |
| full-level candidate (`bench_full_candidate_cycles`) | 320 cycles | 320 | 320 |
| search time spread with `early_exit_off` (`bench_exit_off_cycle_spread`) | 0 cycles | 0 (10,484 with the bit at 0) | none |
| cells added, moved, removed, resized by the ECO | 0 each | 0, 0, 0, 0 | none |
| die area (`die_area_um2`) | 34,168 to 34,170 um2 | 34,169 um2, die 225.18 x 151.74 um | same |
| utilisation, 3:2 outline | 53% | 52.4%, core 220.86 x 147.42 um | same |
| placed cells | about 48,000 | 50,813 with taps; 49,620 cells of the design, 988 spares, 32 of them in use | 50,813, no spare in use |
| SLVT share | at most 35% of cells | 9.0% | 9.0% |
| static IR drop, with the SRAM estimates | 2% per rail | 0.34% (2.4 mV) | 0.34% |
| power, workload run at TT | | 87.3 mW | 87.3 mW |
| router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean |
| coverage | 90% lines and branches | 98.7% lines, 97.9% branches | same |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) | same |
| scan | eight chains | chains 0 to 6 on clk of 1,326 stages, chain 7 on reg_clk of 743, shift verified | 1,325 or 1,326 and 741 |

The ECO (record "Release 1.1 ECO on the spare cells", picture
`runs/eco_1_1.png`) takes 32 spares, changes 68 nets and adds 953 um of wire
on M2 to M5. It changes the masks M1 to M5 and V1 to V4, nine in all; V5 to
M9 and the base layers stay as released, which the ECO's sign-off compares.
The worst paths are those of 1.0: the level sequencer at SS for setup
(+58.7 ps) and the row alignment into the horizontal filter at FF for hold
(+4.0 ps). The record "Hold repair at its cause" gives the triage of 1.0.

## Hand-off views

`make handoff` builds the views of 1.0 into `build/ame/handoff/` and
`make eco-handoff` those of 1.1 into `build/eco/handoff/`, each step only when
its inputs change. The integration notes (`doc/integration.rst`) tell how to
use them and what changed in 1.1.

| view | file | committed, 1.0 | committed, 1.1 |
| --- | --- | --- | --- |
| layout | `ame_top.gds` | no | no |
| abstract | `ame_top.lef` | `views/ame_top.lef` | `views/1.1/ame_top.lef`, byte-equal to 1.0's |
| routed netlist | `ame_top.v` | no | no |
| parasitics, as sign-off extracts them | `ame_top.spef` | no | no |
| timing models at SS and FF | `ame_top_ss.lib`, `ame_top_ff.lib` | `views/` | `views/1.1/` |
| block constraints at SS and FF | `ame_top_ss.sdc`, `ame_top_ff.sdc` | `views/` | `views/1.1/` |
| timing reports, SS and FF, both modes | `reports/*.rpt` | no | no |

Sign-off's rebuilt check holds the committed views equal to a rebuild. In
1.1 the timing models differ from 1.0's by more than 1 ps only at the
register port, by up to 59.7 ps of setup at SS.

## What is closed and what is open

Closed: the specification and interface, the bit-exact model, the whole RTL
at full size with `LANES = 8`, the testbench, the layout from synthesis to
GDS with scan, clock tree, spare cells and the post-route ECO stage, the
hand-off views of both releases, the release 1.1 change as a metal-only ECO,
and every check of the whole sign-off runs of `ame` and `ame_eco`.
`signoff/pending` is therefore empty and absent.

Open:

- Six mutants survive that cannot be seen at the ports (the testbench guide
  gives the reason for each).
- The cost saturation at 2^20 - 1 cannot be reached by any input (the
  largest cost is 326,655).
- The CU loader has 9,241 cells against a plan of 2,500, because its staging
  stores are flops. With it the placed count is 50,813, above the planned
  about 48,000.
- The 1.0 post-route ECO stage times the flow's constraints only, so a hold
  miss that only mode `shift` sees is left to sign-off, and its repair of a
  slew, capacitance or fanout limit alone has not been exercised.
- The timing models cover mode `func`; mode `shift` is given by the timing
  reports. The LEF carries no antenna figures.
- The equivalence proof's run time depends on its wall budget (900 s gave no
  answer, 1,800 s proves in under a minute).
- Release 1.1: no bench run times the RTL with `early_exit_off` at 1 on CUs
  with candidates skipped at the window edge, on other shapes or
  configurations, with stalls or across a reset, and the exact search time is
  checked only against a lower bound (review rows 18 and 19, testbench guide).
- Release 1.1: the chain record of 1.0 lists some flops of the clk chains
  under other chain numbers; its lengths are right. The 1.1 record is traced
  from the netlist.

Sign-off is the installed `signoff` command; only SIGNOFF PASS is signed off.
Items not met stand in `signoff/pending` with their figures. The own checks
of the checks guide (scan shift, four-state reset on the RTL and the routed
netlist, insertion, Vt share) stand beside it for both releases, each shown
failing on a bad input.

## Using the repository

You need the installed sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their
versions and the step each one runs. OpenROAD, Yosys, Verilator, KLayout,
GNU patch and Python 3 with NumPy do the rest.

| command | what it does |
| --- | --- |
| `make ci` | the test command, which `.ci/run` calls: model unit tests, regenerated cases, `signoff --only lock,design,bench,coverage,mutants` for 1.0 and `lock,design,bench` for 1.1 on the applied patches, the flow through placement with the placed-design check, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check |
| `make bench` | every testbench run in Verilator (1.0) |
| `make place`, `make route`, `make gds` | the 1.0 flow into `build/ame/`, each stage rerun only when its inputs change; `make gds` includes the post-route ECO stage |
| `make handoff` | the hand-off views of 1.0 |
| `make eco-src`, `make eco-bench` | the patched copy of release 1.1 in `build/eco/src`, and its testbench runs |
| `make eco-all` | release 1.1: the patched copy and cases, the patched synthesis, the ECO layout, its views, its own checks and its equivalence proof |
| `make eco-timing`, `make eco-picture` | timing of the touched paths before and after, and the picture of the patch |
| `make triage`, `make hold-census` | the worst endpoints by unit and class, and the hold cells by stage |
| `make signoff` | both releases from a clean build: 1.0 to GDS, the ECO, the views and own checks of both, and the whole sign-off of `ame` and then `ame_eco` |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, hold margin, spare cells and the 1.1 ECO
- `doc/interface.rst`: ports, streams and registers
- `doc/integration.rst`: the integration notes, with what changed in 1.1
- `doc/design_review.rst`: the review findings and what covers each
- `doc/testbench.rst`: the testbench runs and the surviving mutants
- `doc/checks.rst`: the project's own checks
- `runs/`: the run table and the records of runs that decided something
- `tools/README.rst`: the tools, their versions and the step each runs
