# Awka-AME

Awka-AME is the affine motion estimator of a VVC/AV1 encoder core. For each
coding unit of 16 or 32 luma samples in each direction it searches a 128x128
reference window at quarter, half and full resolution and returns the two
control-point vectors of the four-parameter affine model at 1/16 sample with
their cost, bit-exact to the model in `model/`. It is hardened as one flat
ASAP7 macro at SS, 0.63 V, 100 C with 5% OCV, with nine SRAMs, about 53,700
placed cells and 988 spare cells for metal-only ECOs. Release 2.2 is the
1.2 GHz grade with its memory and register clocks gated: the function and
cycle counts of release 1.1 at 833 ps, in the outline and on the pins of 1.x,
at two thirds of the power of release 2.0, with its port registers clocked
within 5 ps of 1.x and timing models of both modes held to the flat timing.
Release 2.1 is the same design with an earlier clock tree and views, 2.0 the
grade ungated. Release 1.1 adds `early_exit_off` (bit 14 of `SEARCH`), which
holds a CU's search time fixed for its shape and configuration, as a
metal-only ECO of release 1.0 at 943 ps (1.06 GHz).

![Routed layout of release 2.2](doc/layout.png)

**Status: release 2.2 (commit bfae43d) is signed off, and release 3.0 is in
progress.** One `make signoff` from a fresh clone of bfae43d rebuilt every
release from an empty build folder and gave SIGNOFF PASS at every level
(`ame`, `ame_eco`, `ame_1200` and `ame_1200_lp`, 31 checks passed each), with
every own check of 2.2 passing, all 67 digests of 1.0, 1.1, 2.0 and 2.1 equal
and all 14 parts passed, in 142 minutes with at most 30.0 GiB in use (record
"Release 2.2").

Release 3.0 is the compact derivative of 2.2: its CU loader builds each
subblock word in the CU buffer by read-modify-write in place of flop stores,
and the block is laid out in a smaller 3:2 outline that was fixed at RTL
freeze (commit 06145d4): a core of 217.620 x 145.260 um and a die of
33,198 um2, 2.8% under 2.2's. Its first full pass (the layout of commit
c2a513f, recorded in commit 086627b) routed at 52.63% and gave SIGNOFF PASS
for `ame_compact`, 28 checks passed, with every own check of 2.2 passing on
it. One `make signoff` from a fresh clone of 31a3307, on a machine with
none of the earlier builds, rebuilt every release and 3.0 from committed
files in 84 minutes: SIGNOFF PASS at all five levels (`ame_compact` 29
checks passed, with the first pass's figures), all 88 digests equal and
all 18 parts passed (record "Release 3.0 first full pass", section "Fresh
clone"). The outline is not yet among the locked limits, so 3.0 is not
released.
Its figures stand in the table below and in the record "Release 3.0 first
full pass".

| release | what | commit | built by |
| --- | --- | --- | --- |
| 3.0 | the compact derivative, in progress: RTL frozen, first full pass | 06145d4 (freeze) | `make compact-all`, into `build/ame_compact/` |
| 2.2 | the gated grade with the FF arrival and the timing models closed | bfae43d | `make lp-all`, into `build/ame_1200_lp/` |
| 2.1 | power recovery of the 1.2 GHz grade, 833 ps, not signed off | 7d3e4f1 | `make lp21-all`, into `build/ame_1200_lp_2_1/` |
| 2.0 | 1.2 GHz grade of 1.1, 833 ps | 23ccbaf | `make grade-all`, into `build/ame_1200/` |
| 1.1 | metal-only ECO of 1.0, `early_exit_off` | e70a02a | `make eco-all`, into `build/eco/` |
| 1.0 | first release, 943 ps | 2142a21 | `make gds`, into `build/ame/` |

All six are built from this tree. `rtl/`, `tb/`, `model/` and `tests/cases`
are as released in 1.0, the 1.1 changes are patches in `eco/` applied to a
copy, the grade copies the patched source again, 2.1 and 2.2 apply the same
patches in `lp/rtl/` to copies of their own, and 3.0 applies its loader
patch in `compact/rtl/` to a copy of 2.2's source. The flow scripts take the
settings of 2.0 to 3.0 through variables, and `make signoff` compares every
rebuild of 1.0 to 2.2 with the SHA-256 digests of their released layouts and
views (`views/release_digests.sha256`, 88 files).

## Targets and measured results

Figures of 2.2 are from the fresh-clone `make signoff` of bfae43d: slack,
power, IR, coverage and mutants from its sign-off run of `ame_1200_lp`, the
other rows from the make target that they name, run on the same layout
(record "Release 2.2"). Figures of 3.0 are from its first full pass: the
whole sign-off run of `ame_compact` with `--record` on the layout of commit
c2a513f (its figures stand in `runs/signoff.csv`), and the make targets
named, run on the same layout (record "Release 3.0 first full pass"). The
SRAMs have typical timing views only, so the timing, power and IR figures
that rest on them are estimates.

| target | specification | 2.2 at 833 ps | 3.0 first pass at 833 ps |
| --- | --- | --- | --- |
| setup slack, func, SS / TT / FF | at least 0 | +25.8 / +121.0 / +168.7 ps | +18.0 / +128.9 / +177.2 ps |
| hold slack, func, SS / TT / FF | at least 0 | +16.2 / +10.4 / +3.6 ps | +14.2 / +8.5 / +4.0 ps |
| setup and hold, mode shift (100 MHz) | at least 0 | +678.0 ps setup at SS, +2.7 ps hold at FF | +665.4 ps, +4.0 ps |
| cost loop | one cycle | one cycle, +39.2 ps setup at SS (`make lp-timing`) | one cycle, +28.0 ps (`make compact-timing`) |
| power at TT on the workload (`power_mw`) | at most 82.0 mW (2.2), at most 67.6 mW (3.0) | 66.6 mW (66.4 mW by `make lp-power`) | 66.3 mW (66.2 mW by `make compact-power`) |
| CU cycles on the workload (`bench_cu_cycles`) | 20,207 (2.2); at most 20,207, to be the measured figure (3.0) | 20,207 | 20,136, the second CU's header taken 428 cycles later by design |
| window-to-cost time of each workload CU | as 2.2 | | equal for all six CUs (`make window-cost-check`) |
| mean `clk` arrival at the port registers, SS / FF | within 5 ps of 1.x's 256.9 / 160.7 ps | 259.9 / 164.1 ps (`make lp-arrival`) | 252.6 / 162.1 ps (`make compact-arrival`) |
| clock insertion at SS, every flop and SRAM clock pin, gates included | at most 350 ps | latest 287.6 ps (`make lp-checks`) | latest 287.2 ps (`make compact-checks`) |
| memories ahead of the registers' mean, SS / FF | about 60 ps at SS | 48 to 73 / 25 to 46 ps | 47 to 70 / 27 to 48 ps (route stage) |
| timing models against flat timing, func and shift | within 5 ps at every port, both ways | func within 0.95 ps, shift within 1.18 ps (`make lp-model-check`) | within 0.73 ps in both modes (`make compact-model-check`) |
| die area (`die_area_um2`) | 34,168 to 34,170 um2 (2.2); fixed at RTL freeze, not yet a locked goal (3.0) | 34,169 um2 | 33,198 um2 (221.940 x 149.580 um) |
| pins | those of 1.0 (2.2); the edges, order and layers of 1.0 (3.0) | abstract byte-equal to 1.0's | edges, order, layers and shapes of 1.0, spread over the new edges (`compact-check-pins`) |
| utilisation | at most 53% (2.2); 52.5% to 53% routed (3.0) | 52.94% routed, 52.35% placed | 52.63% routed, 52.19% placed |
| placed cells | at most 96,000 (2.2), 95,000 (3.0) | 53,872 with taps (`check-vt`) | 48,720 |
| SLVT share | at most 35% of cells | 6.7% | 12.7% |
| static IR drop, with the SRAM estimates | 2% per rail | 0.20% (1.4 mV) | 0.24% (1.7 mV) |
| clock skew, port registers from the mean | sign-off limits | 19.1 ps at most (FF, limit 41.7) | 14.4 ps at most |
| router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.7%, 97.9%; 93.3% (28 of 30) and 85% (17 of 20) | the same |
| scan | eight chains | chains 0 to 6 of 1,326 stages on clk, chain 7 of 743 on reg_clk, shift simulated (`check-scan`) | chains 0 to 6 of 1,190 and 1,191, chain 7 of 743 |
| gate testbench | every gate pulses in exactly its access or load cycles | 17 runs pass, with 264 and 322 CU buffer collision cycles, capture mode and three four-state runs; every run fails on a held-open gate (`make gate-bench`, `gate-bench-fails`) | 17 runs pass with 3.0's gates, 2,010 and 2,404 loader accesses waiting on SAD reads; every run fails on each held-open gate (`make gate-compact-bench`, `gate-compact-bench-fails`) |
| loader tests | the pyramid word by word, headers in mid-CU, each reset alone, collisions, seven accesses a word | | 6 runs pass, each shown failing on a planted fault (`make loader-bench`, `loader-bench-fails`) |

Power of 2.2 beside 3.0, from the project's power runs at TT on the workload
(`make lp-power` and `make compact-power`, records "Release 2.2" and
"Release 3.0 first full pass"). The macro figures are estimates from the
kit's typical-only model, which charges every clock edge whatever the chip
enable.

| group | 2.2 (mW) | 3.0 (mW) |
| --- | --- | --- |
| macros, kit model (clock pins and leakage) | 10.4 | 10.5 |
| macros, fixed estimates of the limits | 38.5 | 38.5 |
| clock network (buffers, inverters, gates) | 4.8 | 4.5 |
| registers | 8.6 | 8.6 |
| combinational | 4.1 | 4.0 |
| total | 66.4 (sign-off 66.6) | 66.2 (sign-off 66.3) |

The records "Release 3.0 clock tree", "Release 2.2 clock tree" and "Release
2.1 clock tree" give how each tree was built and why. The first pass of 3.0
is `runs/layout_3_0.png`; the placement by unit is
`runs/placement_units_2_1.png` (2.2 has the same placement), and the 2.1 and
2.0 layouts are `runs/layout_2_1.png` and `runs/layout_2_0.png`.

## Hand-off views

`make handoff`, `make eco-handoff`, `make grade-handoff`, `make lp21-all` and
`make lp-handoff` build the views of 1.0, 1.1, 2.0, 2.1 and 2.2 into
`handoff/` of their build folders, each step only when its inputs change.
The integration notes (`doc/integration.rst`) tell how to use them, what
differs in each release and what the models of 1.0 to 2.1 misstate.

| view | file | 1.0 | 1.1 | 2.0 | 2.1 | 2.2 |
| --- | --- | --- | --- | --- | --- | --- |
| layout | `ame_top.gds` | built | built | built | built | built |
| abstract | `ame_top.lef` | `views/` | `views/1.1/` | `views/2.0/` | `views/2.1/` | `views/2.2/`, each byte-equal to 1.0's |
| routed netlist | `ame_top.v` | built | built | built | built | built |
| parasitics, as sign-off extracts them | `ame_top.spef` | built | built | built | built | built |
| timing models at SS and FF, mode func | `ame_top_ss.lib`, `ame_top_ff.lib` | `views/` | `views/1.1/` | `views/2.0/` | `views/2.1/` | `views/2.2/` |
| block constraints at SS and FF, mode func | `ame_top_ss.sdc`, `ame_top_ff.sdc` | `views/` | `views/1.1/` | `views/2.0/` | `views/2.1/` | `views/2.2/` |
| timing models and block constraints, mode shift | `ame_top_ss_shift.lib` and the like | none | none | none | none | `views/2.2/` |
| timing reports, SS and FF, both modes | `reports/*.rpt` | built | built | built | built | built |

Sign-off's rebuilt check holds the committed views of 2.2 equal to a
rebuild, and `make signoff` holds those of 1.0 to 2.1 to their digests.

## What is closed and what is open

Release 2.2 is signed off, with the figures above. For release 3.0 these
are closed:

- The specification of 3.0 (section "Release 3.0" of `doc/plan.rst`): the
  loader's segments, its FIFO and `cu_ready`, the read-modify-write order
  and its interlock, the accesses and load time of every shape, why
  `cu_cycles` moves, a header in mid-CU, each reset alone, the outline rule
  and the layout settings. The review of the plan of 3.0 is rows 57 to 60 of
  `doc/design_review.rst`.
- The digests of the 2.2 release build (21 files, 88 in all), and 2.2
  rebuilding into its own folder while 3.0 builds into `build/ame_compact/`.
- The loader patch (`compact/rtl/01_segment_loader.patch`): exactly seven
  accesses a word, 592 cycles to load a 32x32 CU alone and 739 with the SAD
  stage reading one cycle in five, and the released testbench passing
  unchanged with `full_candidate_cycles` 320 and `cu_cycles` 20,136.
- The loader tests, the gate testbench of 3.0 and the window-to-cost check,
  each shown failing on a planted fault, a held-open gate or a moved beat.
- RTL freeze with the outline, a first full pass to GDS that gives SIGNOFF
  PASS for `ame_compact` against its limits as locked, and every own check
  of 2.2 passing on it.

`signoff/pending` is empty and absent, because every check of sign-off
passes on every level.

Open, each with its reason:

- The outline (die 33,198 um2) and the measured `cu_cycles` of 20,136 are
  not yet among the locked limits, which still bound `bench_cu_cycles` at
  20,207 or less and hold no outline goal. 3.0 is therefore not released,
  and its views stay in the build folder, not in `views/3.0`.
- The loader has 6,807 cells and 1,656 flops against the plan's 3,500 and
  1,500: about 1,800 cells are the FIFO's four-way input selects and about
  1,270 the inverters behind flops that the kit builds with an inverted
  output only. The standard cells fell by 483 um2 against the 750 um2
  estimated, so the die is 2.8% smaller than 2.2's, not about 5%.
- 2.2's measured growth from scan netlist to routed layout is 626 um2, not
  the plan's 800 to 850 um2, which set two different netlists against each
  other; the outline takes the measured figure.
- The interlock that holds a segment while a read of its word is in flight
  is a guard that no input sequence reaches, so its mutants would survive,
  and a loader fault that marks a CU complete while a merged word still
  waits passes every run, because no search starts that early.
- The SS arrival uses 4.3 of its 5 ps (252.6 ps against 256.9 ps): the
  routed mean came 8.7 ps under the tree target, where 2.2's came 4.4 ps
  under. A target about 2 ps higher would centre both corners.
- The cost loop has +28.0 ps at SS against +39.2 ps in 2.2, because the
  best-vector registers are clocked about 10 ps earlier against the
  running-cost registers; setup at SS is +18.0 ps against +25.8 ps, at the
  level sequencer's window check, which placed at +8 ps before the tree.
  SLVT is 12.7% of cells against 6.7%.
- The post-route stages of 3.0 time on parasitics extracted as sign-off
  extracts them, because the router's own extraction read up to 8.7 ps more
  hold slack at FF than sign-off. Their hold margin is 2.5 ps, from the
  1.25 ps that their timer still reads over sign-off's at worst
  (`make compact-hold-margin`, record "Hold margin of the 3.0 post-route
  stages").
- The CU buffer's gate enable now comes through about five levels of loader
  logic, where 2.2 took it from registers. Every clock gate's enable meets
  setup with 84 ps or more at SS (`make compact-timing`), but this one is
  clocked from the memories' early branch.
- The 3.0 gate testbench counts collisions and judges the FIFO gate from the
  loader's own signals, and it passes a CU buffer enable that is high in
  extra cycles; the loader tests' `accesses` run catches that one. The
  window-to-cost check covers the workload's six CUs only.
- 3.0 has no digests yet, so the fresh clone's 3.0 layout was held to the
  first pass by its sign-off figures only, not byte by byte.
- From 2.2 and still open: the gate testbenches stay outside the mutant
  run, eight holding groups stay ungated, the macro power figures are
  estimates, the LEF has no antenna data, and the equivalence proof's run
  time depends on its wall budget.
- Repeated code that the duplicates tool lists: the benches of 1.1, 2.1 and
  3.0 (early exit off, gate, loader) repeat the released testbench's
  instance of the design, clocks and stream drivers, because that bench is
  released and keeps its tasks inside its top module; the gate testbench of
  3.0 repeats the macro and register gate lines of the 2.2 list, which must
  stay as released; `bench/gate_run.sh` and `bench/loader_run.sh` repeat the
  run loop of `bench/run.sh`; the source copies of 2.1, 2.2 and 3.0 repeat
  those of the grade and the ECO; the clock gate model of
  `scripts/cell_models.py` repeats the testbench's, on purpose.

Sign-off is the installed `signoff` command; only SIGNOFF PASS is signed off.
Items not met by sign-off would stand in `signoff/pending` with their
figures. The own checks of the checks guide (scan shift, four-state reset on
the RTL and the routed netlist, insertion, Vt share, pins, floorplan and
utilisation, and for 2.1 and 2.2 the arrival, model, gate and macro activity
checks)
stand beside it for each release, each shown failing on a bad input.

## Using the repository

You need the installed sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their
versions and the step each one runs. OpenROAD, Yosys, Verilator, KLayout,
GNU patch and Python 3 with NumPy do the rest.

| command | what it does |
| --- | --- |
| `make ci` | the test command, which `.ci/run` calls: model unit tests, regenerated cases and the patched sources of every release, then three lanes side by side: the flow of 1.0 through placement with the placed-design and floorplan checks, equivalence and early sign-off, with the bench checks of 1.1 and 2.0 and the 2.2 gate testbench, at 4 threads; the flow of 3.0 through placement with the placed-design, floorplan and pin checks, equivalence and early sign-off, with the loader tests, the 3.0 gate testbench and the window-to-cost check, at 8 threads; and `signoff --only lock,design,bench,coverage,mutants` for 1.0 and 3.0 and `lock,design,bench` for 2.2, at 4 threads. Alone from a fresh clone of 31a3307 with an empty `HOME`, `.ci/run` passed in about 15 minutes, 932 s in `make ci`, set by the sign-off lane (record "Release 3.0 first full pass", section "CI alone") |
| `make bench` | every testbench run in Verilator (1.0) |
| `make place`, `make route`, `make gds` | the 1.0 flow into `build/ame/`, each stage rerun only when its inputs change; `make gds` includes the post-route ECO stage |
| `make handoff` | the hand-off views of 1.0 |
| `make eco-src`, `make eco-bench` | the patched copy of release 1.1 in `build/eco/src`, and its testbench runs |
| `make eco-all` | release 1.1: the patched copy and cases, the patched synthesis, the ECO layout, its views, its own checks and its equivalence proof |
| `make triage`, `make hold-census` | the worst endpoints by unit and class, and the hold cells by stage |
| `make grade-all` | release 2.0: the grade's copy of the source, its layout, IR with the memory check, pictures, views, own checks and equivalence proof |
| `make lp-all` | release 2.2: its copy of the source with the gates, its layout, IR, pictures, views of both modes, own checks, equivalence proof, power run, gate testbench, macro activity check and their failure demonstrations |
| `make lp21-all` | the rebuild of release 2.1 into its own folder, for its digests |
| `make compact-all` | release 3.0: its copy of the source with the loader patch, its layout, IR with the memory check, pictures, views of both modes, own checks and equivalence proof |
| `make compact-arrival`, `make compact-model-check`, `make compact-power`, `make compact-timing` | the arrival, model, power and macro activity checks of 3.0, and its slack by class of path |
| `make loader-bench`, `make gate-compact-bench`, `make window-cost-check` | the loader tests, the gate testbench and the window-to-cost check of 3.0; each has a `-fails` target |
| `make lp-arrival`, `make lp-model-check` | the port registers' arrival against 1.x, and the views of both modes against the flat timing |
| `make lp-clock-split` | the clock paths of 2.1 and 2.2 split into wire and cells at SS and FF |
| `make gate-bench`, `make macro-clock-bench` | the gate testbench of 2.1 and 2.2, and the released testbench with the memories' clock check |
| `make power`, `make power POWER_LEVEL=ame_1200_lp` | the power of 2.0 or 2.2 at TT on the workload by group, unit, macro clock pin and register group |
| `make grade-timing`, `make lp-timing` | slack by class of path on the routed 2.0 or 2.2 layout |
| `make exit-off-bench`, `make exit-off-bench-grade` | the early exit off bench on 1.1 and on the grade's copy |
| `make release-digests-check` | the rebuilt 1.0, 1.1, 2.0, 2.1 and 2.2 files against their recorded digests |
| `make signoff` | every release from a clean build, in parts run side by side: 1.0 to GDS, the ECO, the grade, 2.2 with its checks, the 2.1 rebuild, 3.0 with its checks, the digest comparison of 1.0 to 2.2, and the whole sign-off of `ame`, `ame_eco`, `ame_1200`, `ame_1200_lp` and `ame_compact`; each part logs to `build/signoff/make/`, and `summary.txt` gives every verdict and time |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, hold margin, spare cells, the 1.1 ECO, the 1.2 GHz grade, its power recovery, release 2.2 and release 3.0
- `doc/interface.rst`: ports, streams and registers
- `doc/integration.rst`: the integration notes, with what changed in 1.1 and what differs in 2.0, 2.1, 2.2 and 3.0
- `doc/design_review.rst`: the review findings and what covers each
- `doc/testbench.rst`: the testbench runs and the surviving mutants
- `doc/checks.rst`: the project's own checks
- `runs/`: the run table and the records of runs that decided something
- `tools/README.rst`: the tools, their versions and the step each runs
