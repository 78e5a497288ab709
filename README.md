# Awka-AME

Awka-AME is the affine motion estimator of a VVC/AV1 encoder core. For each
coding unit of 16 or 32 luma samples in each direction it searches a 128x128
reference window at quarter, half and full resolution and returns the two
control-point vectors of the four-parameter affine model at 1/16 sample with
their cost, bit-exact to the model in `model/`. It is hardened as one flat
ASAP7 macro at SS, 0.63 V, 100 C with 5% OCV, with nine SRAMs, about 52,000
placed cells and 988 spare cells for metal-only ECOs. Release 2.0 is the
1.2 GHz grade: the function of release 1.1 hardened again at 833 ps, in the
outline and on the pins of 1.x. Release 1.1 adds `early_exit_off` (bit 14 of
`SEARCH`), which holds a CU's search time fixed for its shape and
configuration, as a metal-only ECO of release 1.0 at 943 ps (1.06 GHz).

![Routed layout of release 2.0](doc/layout.png)

**Status: SIGNOFF PASS, release 2.0 (commit 23ccbaf).** From a fresh clone
of 23ccbaf, `make signoff` rebuilt all three releases in 163 minutes, found
the 1.0 and 1.1 files equal to their recorded digests, and gave SIGNOFF PASS
for `ame`, `ame_eco` and `ame_1200` with 31 checks passed each, and `signoff
run signoff/ame_1200.toml --release` gave SIGNOFF PASS with 31 passed (record
"Release 2.0" in `runs/`). Of the later commits, 00b9f46 runs the scan
check's failure demonstration on the grade's netlist too, and 23e0bfa reads
the released pins in the grade's floorplan line by line (4 s in place of 5.5
minutes). Its floorplan DEF is byte-equal to that of the release build, so
no later stage of the grade runs again and the layout, views and sign-off
inputs do not change. The rest change only documents and records.
Release 2.0 is the layout that `make grade-all` builds in `build/ame_1200/`
from the 1.1 source, through the scripts of 1.0 with `grade/settings.mk`. It
needed no RTL change.

| release | what | commit | built by |
| --- | --- | --- | --- |
| 2.0 | 1.2 GHz grade of 1.1, 833 ps | 23ccbaf | `make grade-all`, into `build/ame_1200/` |
| 1.1 | metal-only ECO of 1.0, `early_exit_off` | e70a02a | `make eco-all`, into `build/eco/` |
| 1.0 | first release, 943 ps | 2142a21 | `make gds`, into `build/ame/` |

All three are built from this tree. `rtl/`, `tb/`, `model/` and
`tests/cases` are as released in 1.0, the 1.1 changes are patches in `eco/`
applied to a copy, and the grade copies the patched source again. The flow
scripts take the grade's settings through variables, and `make signoff`
compares every rebuild of 1.0 and 1.1 with the SHA-256 digests of their
released layouts and views (`views/release_digests.sha256`).

## Targets and measured results

Figures of 2.0 are from the whole sign-off run of `signoff/ame_1200.toml`
in `make signoff` from a fresh clone of 23ccbaf (record "Release 2.0"). They
equal the figures in `runs/signoff.csv`, which a run with `--record` wrote on
an earlier build of the same layout inputs (record "Release 2.0 layout"), and
those of the release run. A row that names another
source takes its figure from there. Figures of 1.1 are from its whole sign-off run (record "Release 1.1
ECO on the spare cells"). The SRAMs have typical timing views only, so the
timing, power and IR figures that rest on them are estimates.

| target | specification | 2.0 at 833 ps | 1.1 at 943 ps |
| --- | --- | --- | --- |
| setup slack, func, SS / TT / FF | at least 0 | +23.9 / +123.5 / +166.4 ps | +58.7 / +211.8 / +266.4 ps |
| hold slack, func, SS / TT / FF | at least 0 | +20.8 / +11.7 / +3.8 ps | +19.5 / +10.5 / +4.0 ps |
| setup and hold, mode shift (100 MHz) | at least 0 | +679.8 ps setup at SS, +3.8 ps hold at FF | +762.3 ps, +4.0 ps |
| cost loop | one cycle | one cycle, +62.3 ps setup at SS (`make grade-timing`) | one cycle, +109.3 ps |
| clock insertion at SS, every flop and SRAM clock pin | at most 350 ps | latest 319.4 ps (`make grade-checks`) | latest 285.6 ps |
| clock skew, port registers from the mean | sign-off limits | 11.5 ps at most | 8.7 ps |
| mean `clk` arrival at the port registers, SS / FF | none | 288.1 / 181.0 ps | 256.9 / 160.7 ps |
| full-level candidate (`bench_full_candidate_cycles`) | 320 cycles | 320 | 320 |
| search time spread with `early_exit_off` (`bench_exit_off_cycle_spread`) | 0 cycles | 0 (10,484 with the bit at 0) | 0 (10,484) |
| die area (`die_area_um2`) | 34,168 to 34,170 um2 | 34,169 um2, die 225.18 x 151.74 um | same |
| pins | those of 1.0 | every pin equal, abstract byte-equal to 1.0's | same |
| utilisation of the 1.0 core | at most 53% in 2.0 | 52.64% routed, 52.03% placed (`check-floorplan-final`, `check-floorplan`) | 52.4% |
| placed cells | about 51,000 in 2.0, at most 96,000 | 51,899 with taps | 50,813 |
| SLVT share | at most 35% of cells | 12.2% | 9.0% |
| static IR drop, with the SRAM estimates | 2% per rail | 0.38% (2.7 mV), memory power scaled to 1.2 GHz | 0.34% (2.4 mV) |
| power, workload run at TT | | 99.2 mW, 75.3 mW of it in the SRAMs | 87.3 mW |
| router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean |
| coverage | 90% lines and branches | 98.7% lines, 97.9% branches | same |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) | same |
| scan | eight chains | chains 0 to 6 on clk of 1,326 stages, chain 7 on reg_clk of 743, shift verified | same lengths |

The records "Release 2.0 trial at 833 ps" and "Release 2.0 layout" give how
the grade was closed: synthesis at 833 ps and the flow's own repair met the
period with no RTL change, after two fixes that the reports called for (the
bound of `scan_en` into the `reg_clk` flops in the layout constraints, and a
hold repair after detailed routing at FF alone in both modes), and the grade
takes every pin from the 1.0 abstract. The placement by unit is
`runs/placement_units_2_0.png`. The ECO of 1.1 is in the record "Release 1.1
ECO on the spare cells" and its picture `runs/eco_1_1.png`, and the 1.1
layout is `runs/layout_1_1.png`.

## Hand-off views

`make handoff`, `make eco-handoff` and `make grade-handoff` build the views of
1.0, 1.1 and 2.0 into `handoff/` of their build folders, each step only when
its inputs change. The integration notes (`doc/integration.rst`) tell how to
use them and what differs in 1.1 and 2.0.

| view | file | 1.0 | 1.1 | 2.0 |
| --- | --- | --- | --- | --- |
| layout | `ame_top.gds` | built | built | built |
| abstract | `ame_top.lef` | `views/` | `views/1.1/`, byte-equal to 1.0's | `views/2.0/`, byte-equal to 1.0's |
| routed netlist | `ame_top.v` | built | built | built |
| parasitics, as sign-off extracts them | `ame_top.spef` | built | built | built |
| timing models at SS and FF | `ame_top_ss.lib`, `ame_top_ff.lib` | `views/` | `views/1.1/` | `views/2.0/` |
| block constraints at SS and FF | `ame_top_ss.sdc`, `ame_top_ff.sdc` | `views/` | `views/1.1/` | `views/2.0/` |
| timing reports, SS and FF, both modes | `reports/*.rpt` | built | built | built |

Sign-off's rebuilt check holds the committed views equal to a rebuild. The
2.0 models are those of a new layout at 833 ps. Through them the hold of
`reg_addr[0]` reads up to 10.3 ps and the setup of `res_ready` 5.3 ps less
slack than the flat timing, and every other port lies within 5 ps.

## What is closed and what is open

Closed: the specification and interface, the bit-exact model, the whole RTL
at full size with `LANES = 8`, the testbench, the layout from synthesis to
GDS with scan, clock tree, spare cells and the post-route ECO stage, the
hand-off views of all three releases, the release 1.1 change as a metal-only
ECO, the 1.2 GHz grade in the 1.0 outline and pins, the digest comparison of
the 1.0 and 1.1 rebuilds, the early exit off bench that closes the open test
items of 1.1 (no fault of 1.1 found), and every check of the whole sign-off
runs of `ame`, `ame_eco` and `ame_1200`. `signoff/pending` is therefore empty
and absent.

Open:

- The grade's clock tree balances to a later branch than that of 1.0, so the
  port registers of 2.0 are clocked 31 ps later at SS and 20 ps later at FF
  than in 1.x (review row 27). The views carry the arrivals, but a core that
  keeps its 1.x trunk must be timed again. No tree setting was tried.
- The 2.0 timing models read up to 10.3 ps less slack than the flat timing at
  `reg_addr[0]` hold, because the block constraints and sign-off refer the
  port budgets to different registers. The model check allows 12 ps on that
  side in 2.0.
- The Liberty tables of 1.1 and 2.0 have different index sizes, so the
  table-by-table comparison that 1.1 had against 1.0 could not be made.
- The exact cycle count of a CU with `early_exit_off` at 1 is checked against
  the specification's rule (equal within a shape and configuration), since the
  specification gives no formula for the pipeline and drain terms. The row at
  which each candidate is dropped and the exact increase of `CU_CYCLES` are
  not checked.
- Six mutants survive that cannot be seen at the ports (the testbench guide
  gives the reason for each).
- The cost saturation at 2^20 - 1 cannot be reached by any input (the
  largest cost is 326,655).
- The CU loader has 9,241 cells against a plan of 2,500, because its staging
  stores are flops. With it the placed count is 50,813 in 1.x and 51,899 in
  2.0, above the planned about 48,000 of 1.0.
- The 1.0 post-route ECO stage times the flow's constraints only. The grade
  adds hold repair at FF alone in both modes after detailed routing, but its
  repair of a slew, capacitance or fanout limit alone has not been exercised.
- The timing models cover mode `func`; mode `shift` is given by the timing
  reports. The LEF carries no antenna figures.
- The equivalence proof's run time depends on its wall budget (900 s gave no
  answer, 1,800 s proves in under a minute).
- Repeated code that the duplicates tool lists: the early exit off bench
  repeats the released testbench's instance of the design, clocks and stream
  drivers, because that bench is released and keeps its tasks inside its top
  module, and the grade's patch loop repeats that of the ECO.

Sign-off is the installed `signoff` command; only SIGNOFF PASS is signed off.
Items not met stand in `signoff/pending` with their figures. The own checks
of the checks guide (scan shift, four-state reset on the RTL and the routed
netlist, insertion, Vt share, pins, floorplan and utilisation) stand beside
it for each release, each shown failing on a bad input.

## Using the repository

You need the installed sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their
versions and the step each one runs. OpenROAD, Yosys, Verilator, KLayout,
GNU patch and Python 3 with NumPy do the rest.

| command | what it does |
| --- | --- |
| `make ci` | the test command, which `.ci/run` calls: model unit tests, regenerated cases, `signoff --only lock,design,bench,coverage,mutants` for 1.0 and `lock,design,bench` for 1.1 and 2.0, and for 1.0 and 2.0 the flow through placement with the placed-design and floorplan checks, equivalence of the placed netlist with the RTL and the early sign-off; 13 steps in 1,163 s (19 minutes) from a fresh clone of 23e0bfa, alone on the machine |
| `make bench` | every testbench run in Verilator (1.0) |
| `make place`, `make route`, `make gds` | the 1.0 flow into `build/ame/`, each stage rerun only when its inputs change; `make gds` includes the post-route ECO stage |
| `make handoff` | the hand-off views of 1.0 |
| `make eco-src`, `make eco-bench` | the patched copy of release 1.1 in `build/eco/src`, and its testbench runs |
| `make eco-all` | release 1.1: the patched copy and cases, the patched synthesis, the ECO layout, its views, its own checks and its equivalence proof |
| `make eco-timing`, `make eco-picture` | timing of the touched paths before and after, and the picture of the patch |
| `make triage`, `make hold-census` | the worst endpoints by unit and class, and the hold cells by stage |
| `make grade-all` | release 2.0: the grade's copy of the source, its layout, IR with the memory check, pictures, views, own checks and equivalence proof |
| `make grade-timing`, `make grade-handoff-views` | slack by class of path on the routed grade, and the copy of its views into `views/2.0/` |
| `make exit-off-bench`, `make exit-off-bench-grade` | the early exit off bench on 1.1 and on the grade's copy |
| `make release-digests-check` | the rebuilt 1.0 and 1.1 files against their recorded digests |
| `make signoff` | all three releases from a clean build: 1.0 to GDS, the ECO, the digest comparison, the grade, the views and own checks of each, and the whole sign-off of `ame`, `ame_eco` and `ame_1200` |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, hold margin, spare cells, the 1.1 ECO and the 1.2 GHz grade
- `doc/interface.rst`: ports, streams and registers
- `doc/integration.rst`: the integration notes, with what changed in 1.1 and what differs in 2.0
- `doc/design_review.rst`: the review findings and what covers each
- `doc/testbench.rst`: the testbench runs and the surviving mutants
- `doc/checks.rst`: the project's own checks
- `runs/`: the run table and the records of runs that decided something
- `tools/README.rst`: the tools, their versions and the step each runs
