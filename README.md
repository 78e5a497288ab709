# Awka-AME

Awka-AME is the affine motion estimator of a VVC/AV1 encoder core. For each
coding unit of 16 or 32 luma samples in each direction it searches a 128x128
reference window at quarter, half and full resolution and returns the two
control-point vectors of the four-parameter affine model at 1/16 sample with
their cost, bit-exact to the model in `model/`. It is hardened as one flat
ASAP7 macro at SS, 0.63 V, 100 C with 5% OCV, with nine SRAMs, about 53,600
placed cells and 988 spare cells for metal-only ECOs. Release 2.1 is the
1.2 GHz grade with its memory and register clocks gated: the function and
cycle counts of release 1.1 at 833 ps, in the outline and on the pins of 1.x,
at two thirds of the power of release 2.0. Release 2.0 is the same grade
ungated. Release 1.1 adds `early_exit_off` (bit 14 of `SEARCH`), which holds
a CU's search time fixed for its shape and configuration, as a metal-only ECO
of release 1.0 at 943 ps (1.06 GHz).

![Routed layout of release 2.1](doc/layout.png)

**Status: release 2.1 (commit 7d3e4f1) is not signed off.** Every check of
its whole sign-off run passes (`signoff run signoff/ame_1200_lp.toml
--record`, SIGNOFF PASS with 30 checks passed), and it meets the power goal
with 66.5 mW against 82.0 mW, but two of its own targets miss after the
attempts recorded in `runs/`. The mean `clk` arrival at the port registers is
7.2 ps later than 1.x's at FF, against a limit of 5 ps (255.9 and 167.9 ps at
SS and FF against 256.9 and 160.7 ps), and its timing models read up to
7.9 ps less hold slack than the flat timing at `reg_addr[1]`, against a limit
of 5 ps both ways. Both stand as listed misses (`make lp-misses`), the views
and this release go on from the best routed layout, and section "What is
closed and what is open" gives the rest. From a fresh clone of the release commit, `signoff run signoff/ame_1200_lp.toml --release` gave SIGNOFF PASS with 31 checks passed (record "Release 2.1"); `make signoff`, which rebuilds and signs off all four levels in about four hours, was not run from a fresh clone for want of time, and its parts were run in the working tree instead. Release 2.0
(commit 23ccbaf) stays signed off, and the rebuilds of 1.0, 1.1 and 2.0 with
the flow scripts of 2.1 equal their recorded digests, all 50 files.

| release | what | commit | built by |
| --- | --- | --- | --- |
| 2.1 | power recovery of the 1.2 GHz grade, 833 ps, not signed off | 7d3e4f1 | `make lp-all`, into `build/ame_1200_lp/` |
| 2.0 | 1.2 GHz grade of 1.1, 833 ps | 23ccbaf | `make grade-all`, into `build/ame_1200/` |
| 1.1 | metal-only ECO of 1.0, `early_exit_off` | e70a02a | `make eco-all`, into `build/eco/` |
| 1.0 | first release, 943 ps | 2142a21 | `make gds`, into `build/ame/` |

All four are built from this tree. `rtl/`, `tb/`, `model/` and `tests/cases`
are as released in 1.0, the 1.1 changes are patches in `eco/` applied to a
copy, the grade copies the patched source again, and 2.1 applies its own
patches in `lp/rtl/` to another copy. The flow scripts take the settings of
2.0 and 2.1 through variables, and `make signoff` compares every rebuild of
1.0, 1.1 and 2.0 with the SHA-256 digests of their released layouts and views
(`views/release_digests.sha256`).

## Targets and measured results

Figures of 2.1 are from the whole sign-off run of `signoff/ame_1200_lp.toml`
with `--record` on the layout of f9cbdc7, which is that of the release commit
7d3e4f1 (records "Release 2.1 layout" and "Release
2.1" in `runs/`), and those of 2.0 from its release run on 23ccbaf (record
"Release 2.0"). A row that names a make target takes its figure from there.
The SRAMs have typical timing views only, so the timing, power and IR
figures that rest on them are estimates.

| target | specification | 2.1 at 833 ps | 2.0 at 833 ps |
| --- | --- | --- | --- |
| setup slack, func, SS / TT / FF | at least 0 | +24.2 / +129.6 / +175.8 ps | +23.9 / +123.5 / +166.4 ps |
| hold slack, func, SS / TT / FF | at least 0 | +16.8 / +11.6 / +2.3 ps | +20.8 / +11.7 / +3.8 ps |
| setup and hold, mode shift (100 MHz) | at least 0 | +674.4 ps setup at SS, +2.3 ps hold at FF | +679.8 ps, +3.8 ps |
| cost loop | one cycle | one cycle, +42.7 ps setup at SS (`make lp-timing`) | one cycle, +62.3 ps |
| power at TT on the workload (`power_mw`) | at most 82.0 mW in 2.1 | 66.5 mW (66.4 mW by `make lp-power`) | 99.2 mW |
| CU cycles on the workload (`bench_cu_cycles`) | 20,207 | 20,207 | 20,207 |
| full-level candidate (`bench_full_candidate_cycles`) | 320 cycles | 320 | 320 |
| search time spread with `early_exit_off` | 0 cycles | 0 | 0 |
| mean `clk` arrival at the port registers, SS / FF | within 5 ps of 1.x's 256.9 / 160.7 ps in 2.1 | 255.9 / 167.9 ps: SS met, FF missed by 2.2 ps (`make lp-arrival`) | 288.1 / 181.0 ps |
| clock insertion at SS, every flop and SRAM clock pin, gates included | at most 350 ps | latest 287.9 ps (`make lp-checks`) | latest 319.4 ps |
| memories ahead of the registers' mean, SS / FF | about 60 ps at SS | 42 to 66 / 29 to 50 ps | 46 to 63 / 22 to 35 ps |
| timing models against flat timing | within 5 ps at every port, both ways, in 2.1 | within 1.1 ps at every stream port; the hold of `reg_addr[0]` and `[1]` reads 7.9 ps (SS) and 5.1 ps (FF) less through the views, a miss | within 12 ps on the pessimistic side |
| clock skew, port registers from the mean | sign-off limits | 13.2 ps at most | 11.5 ps |
| die area (`die_area_um2`) | 34,168 to 34,170 um2 | 34,169 um2 | same |
| pins | those of 1.0 | abstract byte-equal to 1.0's | same |
| utilisation of the 1.0 core | at most 53% | 52.92% routed, 52.3% placed (`check-floorplan-final`, `check-floorplan`) | 52.64%, 52.03% |
| placed cells | about 51,000, at most 96,000 | 53,621 with taps | 51,899 |
| SLVT share | at most 35% of cells | 9.5% | 12.2% |
| static IR drop, with the SRAM estimates | 2% per rail | 0.23% (1.6 mV) | 0.38% (2.7 mV) |
| router violations, DRC, LVS | none | 0, 0, clean | same |
| coverage | 90% lines and branches | 98.7% lines, 97.9% branches | same |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30) with the memory clock check, 90% by the released testbench alone; 85% (17 of 20) | 90% (27 of 30), 85% (17 of 20) |
| scan | eight chains | chains 0 to 6 on clk of 1,326 stages, chain 7 on reg_clk of 743, shift verified | same lengths |
| gate testbench | every gate pulses in exactly its access or load cycles | 10 runs pass; fails on a held-open macro gate and register gate (`make gate-bench`, `gate-bench-fails`) | none |
| macro clock activity against access share | within 0.5% of cycles | every pin within 0.01% (`macro-activity`); fails on the eleven pins of 2.0 | every pin pulses in 100% of cycles |

Power of 2.1 beside 2.0, from the project's power runs at TT on the workload
(`make power`, records "Release 2.0 power by group" and "Release 2.1"). The
macro figures are estimates from the kit's typical-only model, which charges
every clock edge whatever the chip enable, so the saving on silicon is
smaller.

| group | 2.0 (mW) | 2.1 (mW) | what changed it |
| --- | --- | --- | --- |
| macros, kit model (clock pins and leakage) | 36.7 | 10.4 | each of the eleven macro clock pins gated by its own chip enable |
| macros, fixed estimates of the limits | 38.5 | 38.5 | none: sign-off takes every macro as accessed in every cycle |
| clock network (buffers, inverters, gates) | 6.7 | 4.8 | gated leaves fall still while their group holds; 66 delay buffers against 83 |
| registers (clock pins 11.2 and 6.9 mW) | 13.0 | 8.6 | the CU loader's stores and fields, the four line stores and `low_half` gated |
| combinational | 4.0 | 4.1 | none |
| total | 99.0 (sign-off 99.2) | 66.4 (sign-off 66.5) | |

The records "Release 2.1 clock tree" and "Release 2.1 layout" give how 2.1
was built: the gates of 2.1, a clock branch of their own for the memories,
stronger gates at the centre of their registers, and leaves gathered and
fed so that no sparse corner sets the tree's latency. The placement by unit
is `runs/placement_units_2_1.png`, and the 2.0 layout is
`runs/layout_2_0.png`.

## Hand-off views

`make handoff`, `make eco-handoff`, `make grade-handoff` and `make lp-handoff`
build the views of 1.0, 1.1, 2.0 and 2.1 into `handoff/` of their build
folders, each step only when its inputs change. The integration notes
(`doc/integration.rst`) tell how to use them and what differs in each
release.

| view | file | 1.0 | 1.1 | 2.0 | 2.1 |
| --- | --- | --- | --- | --- | --- |
| layout | `ame_top.gds` | built | built | built | built |
| abstract | `ame_top.lef` | `views/` | `views/1.1/` | `views/2.0/` | `views/2.1/`, each byte-equal to 1.0's |
| routed netlist | `ame_top.v` | built | built | built | built |
| parasitics, as sign-off extracts them | `ame_top.spef` | built | built | built | built |
| timing models at SS and FF | `ame_top_ss.lib`, `ame_top_ff.lib` | `views/` | `views/1.1/` | `views/2.0/` | `views/2.1/` |
| block constraints at SS and FF | `ame_top_ss.sdc`, `ame_top_ff.sdc` | `views/` | `views/1.1/` | `views/2.0/` | `views/2.1/` |
| timing reports, SS and FF, both modes | `reports/*.rpt` | built | built | built | built |

Sign-off's rebuilt check holds the committed views equal to a rebuild.

## What is closed and what is open

Closed: the specification and interface, the bit-exact model, the whole RTL
at full size with `LANES = 8`, the testbench, the layout from synthesis to
GDS with scan, clock tree, spare cells and the post-route ECO stage, the
hand-off views of all four releases, the release 1.1 change as a metal-only
ECO, the 1.2 GHz grade in the 1.0 outline and pins, the digest comparison of
the 1.0, 1.1 and 2.0 rebuilds, and for 2.1 the power goal (66.5 mW against
82.0 mW), every cycle count of 1.1, the gate testbench and the macro
activity check, and every check of its whole sign-off run. `signoff/pending`
is empty and absent, because every check of sign-off passes on every level;
the misses below are of the project's own targets.

Open, each with its reason:

- Listed miss: the mean `clk` arrival at the port registers of 2.1 is
  167.9 ps at FF against 1.x's 160.7 ps, 2.2 ps over the 5 ps limit (SS:
  255.9 against 256.9 ps, met). The tree's delay at FF holds more wire than
  in 1.0, because the latest leaf, the reference loader's registers in the
  channels between the half and quarter banks, hangs on the root's net
  through about 200 um of wire. Three different attempts were made and
  recorded (stronger gates at the centre of their registers, leaves fed from
  earlier trunk nets, far registers gathered into other leaves, and 32 leaves
  in place of 16); a leaf or trunk node of its own for that corner, or
  keeping those registers out of the channels, was not tried.
  `make lp-arrival` fails with the figure.
- Listed miss: the 2.1 timing models read 7.9 ps (SS) and 5.1 ps (FF) less
  hold slack than the flat timing at `reg_addr[0]` and `[1]`, against 5 ps
  both ways; every stream port lies within 1.1 ps. Both sides refer the hold
  to the same register, so the gap is in the model's clock latency to the
  capturing registers, which was not traced further. The block SDCs take the
  reference register that sign-off's procedure gives with one corner alone,
  which is sign-off's own for `reg_clk` at SS but another register near the
  mean for `clk` at SS and both clocks at FF, for a reason not found.
  `make lp-model-check` fails with the figures.
- Gate testbench outside the mutant run: sign-off's mutant runs flatten the
  design and can't build a bench that names the gates, so the gate
  testbench runs in CI and `make signoff` only. The whole sign-off run of
  2.1 had one survivor in the new RTL, the test enable of
  `u_win_bank1.u_clock_gate` inverted, which the gate testbench catches; the
  macro clock check (`bench/ame_macro_clock_tb.sv`) was added as an extra
  bench for it after that run. With it, `signoff run signoff/ame_1200_lp.toml --only coverage,mutants` caught that mutant: 28 of 30 (93.3%) and 17 of 20 (85%). The remaining survivors lie in the RTL of 1.1, as in 2.0.
- Gate testbench gaps: no run has a cycle in which the CU loader's write
  waits on the SAD's read of the CU buffer (the released `config` run has
  six), capture mode is not run, and a four-state run in the simulator
  stops in the first cycle on enables that are unknown before reset.
- The post-route power recovery of 2.1 took its change back on the final
  layout (it cost slack below the 10 ps margin), so no cell was resized.
- The 2.1 register gates cover the loaders' stores; eight other holding
  groups of 934 flops (`vector_memory`, `status_hold`, `cu_word` and five
  smaller) stay ungated, to keep the branches that the tree must balance.
- The power figures of the macros are estimates: the kit's SRAM model is
  typical only and charges every clock edge whatever the chip enable, so the
  saving of the macro gates on silicon is smaller than the 26 mW shown.
- The Liberty tables of 1.1, 2.0 and 2.1 have different index sizes, so the
  table-by-table comparison that 1.1 had against 1.0 could not be made.
- The exact cycle count of a CU with `early_exit_off` at 1 is checked against
  the specification's rule (equal within a shape and configuration), since the
  specification gives no formula for the pipeline and drain terms.
- Mutants that cannot be seen at the ports survive (the testbench guide gives
  the reason for each); the cost saturation at 2^20 - 1 cannot be reached by
  any input (the largest cost is 326,655).
- The CU loader has 9,241 cells against a plan of 2,500, because its staging
  stores are flops, so 2.1 places 53,621 cells against the planned 51,000.
- The post-route stage's repair of a slew, capacitance or fanout limit alone
  has not been exercised.
- The timing models cover mode `func`; mode `shift` is given by the timing
  reports. The LEF carries no antenna figures.
- The equivalence proof's run time depends on its wall budget.
- Repeated code that the duplicates tool lists: the early exit off bench and
  the gate testbench repeat the released testbench's instance of the design,
  clocks and stream drivers, because that bench is released and keeps its
  tasks inside its top module; `bench/gate_run.sh` repeats the run loop of
  `bench/run.sh`; the source copy and timing rules of 2.1 in `lp/lp.mk`
  repeat those of the grade and the ECO; the clock gate model of
  `scripts/cell_models.py` repeats the testbench's, on purpose.

Sign-off is the installed `signoff` command; only SIGNOFF PASS is signed off.
Items not met by sign-off would stand in `signoff/pending` with their
figures. The own checks of the checks guide (scan shift, four-state reset on
the RTL and the routed netlist, insertion, Vt share, pins, floorplan and
utilisation, and for 2.1 the arrival, model, gate and macro activity checks)
stand beside it for each release, each shown failing on a bad input.

## Using the repository

You need the installed sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their
versions and the step each one runs. OpenROAD, Yosys, Verilator, KLayout,
GNU patch and Python 3 with NumPy do the rest.

| command | what it does |
| --- | --- |
| `make ci` | the test command, which `.ci/run` calls: model unit tests, regenerated cases, `signoff --only lock,design,bench,coverage,mutants` for 1.0 and `lock,design,bench` for 1.1, 2.0 and 2.1, the gate testbench and its failure demonstration, and for 1.0 and 2.1 the flow through placement with the placed-design and floorplan checks, equivalence of the placed netlist with the RTL and the early sign-off; 16 steps in 1,585 s (26 minutes) from a fresh clone of 85a7d1f, which has the build files of the release, run beside the release sign-off run of 2.1 for its first 19 minutes; the longest steps are the sign-off of 1.0's RTL checks (337 s) and the 2.1 flow through placement with its checks, equivalence and early sign-off (437 s) |
| `make bench` | every testbench run in Verilator (1.0) |
| `make place`, `make route`, `make gds` | the 1.0 flow into `build/ame/`, each stage rerun only when its inputs change; `make gds` includes the post-route ECO stage |
| `make handoff` | the hand-off views of 1.0 |
| `make eco-src`, `make eco-bench` | the patched copy of release 1.1 in `build/eco/src`, and its testbench runs |
| `make eco-all` | release 1.1: the patched copy and cases, the patched synthesis, the ECO layout, its views, its own checks and its equivalence proof |
| `make triage`, `make hold-census` | the worst endpoints by unit and class, and the hold cells by stage |
| `make grade-all` | release 2.0: the grade's copy of the source, its layout, IR with the memory check, pictures, views, own checks and equivalence proof |
| `make lp-all` | release 2.1: its copy of the source with the gates, its layout, IR, pictures, views, own checks, equivalence proof, power run, gate testbench, macro activity check and their failure demonstrations |
| `make lp-misses` | the two checks of 2.1 that miss: the views against the flat timing, and the port registers' arrival against 1.x |
| `make gate-bench`, `make macro-clock-bench` | the gate testbench of 2.1, and the released testbench with the memories' clock check |
| `make power`, `make power POWER_LEVEL=ame_1200_lp` | the power of 2.0 or 2.1 at TT on the workload by group, unit, macro clock pin and register group |
| `make grade-timing`, `make lp-timing` | slack by class of path on the routed 2.0 or 2.1 layout |
| `make exit-off-bench`, `make exit-off-bench-grade` | the early exit off bench on 1.1 and on the grade's copy |
| `make release-digests-check` | the rebuilt 1.0, 1.1 and 2.0 files against their recorded digests |
| `make signoff` | all four releases from a clean build: 1.0 to GDS, the ECO, the grade, the digest comparison, 2.1 with its checks, the listed misses, and the whole sign-off of `ame`, `ame_eco`, `ame_1200` and `ame_1200_lp` |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, hold margin, spare cells, the 1.1 ECO, the 1.2 GHz grade and its power recovery
- `doc/interface.rst`: ports, streams and registers
- `doc/integration.rst`: the integration notes, with what changed in 1.1 and what differs in 2.0 and 2.1
- `doc/design_review.rst`: the review findings and what covers each
- `doc/testbench.rst`: the testbench runs and the surviving mutants
- `doc/checks.rst`: the project's own checks
- `runs/`: the run table and the records of runs that decided something
- `tools/README.rst`: the tools, their versions and the step each runs
