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

**Status: release 2.2 (commit bfae43d) is signed off.** One `make signoff`
from a fresh clone of bfae43d rebuilt every release from an empty build
folder and gave SIGNOFF PASS at every level (`ame`, `ame_eco`, `ame_1200` and
`ame_1200_lp`, 31 checks passed each), with every own check of 2.2 passing,
all 67 digests of 1.0, 1.1, 2.0 and 2.1 equal and all 14 parts passed, in
142 minutes with at most 30.0 GiB in use (record "Release 2.2"). Its 2.2
layout and views are byte-equal to those of the working tree. The mean `clk`
arrival at the port registers is within 3.4 ps of 1.x at SS and FF
(`make lp-arrival`), and the timing models of modes `func` and `shift` lie
within 1.2 ps of the flat timing at every port (`make lp-model-check`).

| release | what | commit | built by |
| --- | --- | --- | --- |
| 2.2 | the gated grade with the FF arrival and the timing models closed | bfae43d | `make lp-all`, into `build/ame_1200_lp/` |
| 2.1 | power recovery of the 1.2 GHz grade, 833 ps, not signed off | 7d3e4f1 | `make lp21-all`, into `build/ame_1200_lp_2_1/` |
| 2.0 | 1.2 GHz grade of 1.1, 833 ps | 23ccbaf | `make grade-all`, into `build/ame_1200/` |
| 1.1 | metal-only ECO of 1.0, `early_exit_off` | e70a02a | `make eco-all`, into `build/eco/` |
| 1.0 | first release, 943 ps | 2142a21 | `make gds`, into `build/ame/` |

All five are built from this tree. `rtl/`, `tb/`, `model/` and `tests/cases`
are as released in 1.0, the 1.1 changes are patches in `eco/` applied to a
copy, the grade copies the patched source again, and 2.1 and 2.2 apply the
same patches in `lp/rtl/` to copies of their own. The flow scripts take the
settings of 2.0, 2.1 and 2.2 through variables, and `make signoff` compares
every rebuild of 1.0, 1.1, 2.0 and 2.1 with the SHA-256 digests of their
released layouts and views (`views/release_digests.sha256`, 67 files).

## Targets and measured results

Figures of 2.2 are from the fresh-clone `make signoff` of bfae43d: slack,
power, IR, coverage and mutants from its sign-off run of `ame_1200_lp`, the
other rows from the make target that they name, run on the same layout
(record "Release 2.2"). Figures of 2.1 are from its whole sign-off run with
`--record` (record "Release 2.1"). The SRAMs have typical timing views only,
so the timing, power and IR figures that rest on them are estimates.

| target | specification | 2.2 at 833 ps | 2.1 at 833 ps |
| --- | --- | --- | --- |
| setup slack, func, SS / TT / FF | at least 0 | +25.8 / +121.0 / +168.7 ps | +24.2 / +129.6 / +175.8 ps |
| hold slack, func, SS / TT / FF | at least 0 | +16.2 / +10.4 / +3.6 ps | +16.8 / +11.6 / +2.3 ps |
| setup and hold, mode shift (100 MHz) | at least 0 | +678.0 ps setup at SS, +2.7 ps hold at FF | +674.4 ps, +2.3 ps |
| cost loop | one cycle | one cycle, +39.2 ps setup at SS (`make lp-timing`) | +42.7 ps |
| power at TT on the workload (`power_mw`) | at most 82.0 mW, and 2.2 within 1 mW of 2.1 | 66.6 mW (66.4 mW by `make lp-power`) | 66.5 mW (66.4 mW own run) |
| CU cycles on the workload (`bench_cu_cycles`) | 20,207 | 20,207 (same RTL) | 20,207 |
| mean `clk` arrival at the port registers, SS / FF | within 5 ps of 1.x's 256.9 / 160.7 ps | 259.9 / 164.1 ps (`make lp-arrival`) | 255.9 / 167.9 ps, FF missed |
| clock insertion at SS, every flop and SRAM clock pin, gates included | at most 350 ps | latest 287.6 ps (`make lp-checks`) | latest 287.9 ps |
| memories ahead of the registers' mean, SS / FF | about 60 ps at SS | 48 to 73 / 25 to 46 ps | 42 to 66 / 29 to 50 ps |
| timing models against flat timing, func and shift | within 5 ps at every port, both ways | func within 0.95 ps, shift within 1.18 ps (`make lp-model-check`) | func only; 7.9 ps (SS) and 5.1 ps (FF) at the hold of `reg_addr`, missed |
| die area (`die_area_um2`) | 34,168 to 34,170 um2 | 34,169 um2 | same |
| pins | those of 1.0 | abstract byte-equal to 1.0's | same |
| utilisation of the 1.0 core | at most 53% | 52.94% routed, 52.35% placed (`check-floorplan-final`, `check-floorplan`) | 52.92%, 52.3% |
| placed cells | about 51,000, at most 96,000 | 53,872 with taps (`check-vt`) | 53,621 |
| SLVT share | at most 35% of cells | 6.7% | 9.5% |
| static IR drop, with the SRAM estimates | 2% per rail | 0.20% (1.4 mV) | 0.23% (1.6 mV) |
| clock skew, port registers from the mean | sign-off limits | 19.1 ps at most (FF, limit 41.7) | 13.2 ps |
| router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.7%, 97.9%; 93.3% (28 of 30) and 85% (17 of 20) | same |
| scan | eight chains | chains 0 to 6 of 1,326 stages on clk, chain 7 of 743 on reg_clk, shift simulated (`check-scan`) | same lengths |
| gate testbench | every gate pulses in exactly its access or load cycles | 17 runs pass, with 264 and 322 CU buffer collision cycles, capture mode and three four-state runs; every run fails on a held-open gate (`make gate-bench`, `gate-bench-fails`) | 10 runs |

Power of 2.2 beside 2.1, from the project's power runs at TT on the workload
(`make lp-power`, records "Release 2.1" and "Release 2.2"). The macro figures
are estimates from the kit's typical-only model, which charges every clock
edge whatever the chip enable.

| group | 2.1 (mW) | 2.2 (mW) |
| --- | --- | --- |
| macros, kit model (clock pins and leakage) | 10.4 | 10.4 |
| macros, fixed estimates of the limits | 38.5 | 38.5 |
| clock network (buffers, inverters, gates) | 4.8 | 4.8 |
| registers | 8.6 | 8.6 |
| combinational | 4.1 | 4.1 |
| total | 66.4 (sign-off 66.5) | 66.4 (sign-off 66.6) |

The records "Release 2.2 clock tree" and "Release 2.1 clock tree" give how
the tree was built and why. The placement by unit is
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

Closed: the specification and interface, the bit-exact model, the whole RTL
at full size with `LANES = 8`, the testbench, the layout from synthesis to
GDS with scan, clock tree, spare cells and the post-route stages, the
hand-off views of all five releases, the release 1.1 change as a metal-only
ECO, the 1.2 GHz grade in the 1.0 outline and pins, the power goal of the
gated grade, and for 2.2 the two targets that 2.1 missed:

- The mean `clk` arrival at the port registers is 259.9 ps at SS and
  164.1 ps at FF, within 3.0 and 3.4 ps of 1.x. The north-east corner's
  leaf and gates, which hung on the root's net through about 200 um of wire,
  have a trunk node of its own; the root's net lost that wire, and the
  registers in the centre came 5 to 9 ps earlier at FF (record "Release 2.2
  clock tree").
- The timing models read at most 0.95 ps (func) and 1.18 ps (shift) off the
  flat timing at any port. The 7.9 ps of 2.1 came from two decoder gates
  with inputs on one net, which the router's timer took as switching
  together; the views and their flat reports now time each input alone, as
  sign-off does.
- The gate testbench covers the CU buffer's arbitration cycles, capture mode
  and four-state runs from reset, and each new run fails on a held-open gate.
- The 2.1 digests (17 files) join those of 1.0, 1.1 and 2.0, and 2.1
  rebuilds into a folder of its own.

`signoff/pending` is empty and absent, because every check of sign-off
passes on every level.

Open, each with its reason:

- The SS arrival target is met on this placement by the latest branch, not
  by design: four gates of the CU loader took the trunk net that the node
  emptied, the gate taps' wire estimate missed by up to 16 ps there, and
  `u_cu_loader.u_beat_gate` set the balancing target. Without that the SS
  mean would land about 6 ps early. Balancing to an explicit SS target and
  retiming each gate tap were not done.
- The memories lead the registers by 25 to 46 ps at FF against 29 to 50 ps
  in 2.1, because the registers come earlier at FF and the memory branch is
  as wire-heavy as before; the hold stages add 60 delay cells at the CU
  buffer and the quarter banks for it. Trunk buffers of their own for groups
  of memories made the memories later (runs 7 and 8 of the clock tree
  record).
- The cost loop has +39.2 ps at SS against +42.7 ps in 2.1, 3.5 ps less,
  from the clock skew of the new tree; setup at TT and FF also fell (121.0
  and 168.7 ps against 129.6 and 175.8 ps). Setup at SS rose.
- The area recovery judges each resize by the worst setup and hold slack, not
  by the resized cell's own paths; the hold stages after it and sign-off's
  slack check cover the result.
- The flow's own stages still time inputs that carry one signal jointly,
  which the views no longer do, so the flow's figures read a few ps off
  sign-off's.
- The gate testbench's third faulty copy holds three faults at once, and no
  run sees a CU buffer enable that is high in extra cycles, because the gate
  follows the macro's own enable.
- The trunk node's box is given in microns, tuned to this placement, and its
  legalised place is not reported.
- CI takes 21 minutes alone, 1.2 minutes over the 20 of the plan. Its
  largest steps each build or judge a different level, so nothing more was
  found that it repeats.
- Gate testbench outside the mutant run: sign-off's mutant runs flatten the
  design and can't build a bench that names the gates, so the gate
  testbench runs in CI and `make signoff` only; the macro clock check
  (`bench/ame_macro_clock_tb.sv`) stands in the mutant runs.
- The register gates cover the loaders' stores; eight other holding groups
  of 934 flops stay ungated, to keep the branches that the tree must balance.
- The power figures of the macros are estimates: the kit's SRAM model is
  typical only and charges every clock edge whatever the chip enable.
- The exact cycle count of a CU with `early_exit_off` at 1 is checked against
  the specification's rule (equal within a shape and configuration), since the
  specification gives no formula for the pipeline and drain terms.
- Mutants that cannot be seen at the ports survive (the testbench guide gives
  the reason for each); the cost saturation at 2^20 - 1 cannot be reached by
  any input (the largest cost is 326,655).
- The CU loader has 9,241 cells against a plan of 2,500, because its staging
  stores are flops, so 2.2 places 53,872 cells against the planned 51,000.
- The LEF carries no antenna figures, and the Liberty tables of 1.1 to 2.2
  have different index sizes, so they can't be compared table by table.
- The equivalence proof's run time depends on its wall budget.
- Repeated code that the duplicates tool lists: the early exit off bench and
  the gate testbench repeat the released testbench's instance of the design,
  clocks and stream drivers, because that bench is released and keeps its
  tasks inside its top module, and the gate testbench's capture rounds
  repeat the shift loop of its scan shift task; `bench/gate_run.sh` repeats
  the run loop of `bench/run.sh`; the source copy and timing rules of 2.1 and 2.2 in
  `lp/lp.mk` repeat those of the grade and the ECO; the clock gate model of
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
| `make ci` | the test command, which `.ci/run` calls: model unit tests, regenerated cases, `signoff --only lock,design,bench,coverage,mutants` for 1.0 and `lock,design,bench` for 1.1, 2.0 and 2.2, the gate testbench, and for 1.0 and 2.2 the flow through placement with the placed-design and floorplan checks, equivalence of the placed netlist with the RTL and the early sign-off; 14 steps (the failure demonstrations of the gate testbench and of the floorplan check run in `make signoff`) in 1,273 s (21 minutes) alone on the machine, from a fresh clone of 8d563c2 with an empty `HOME`; the longest steps are the 2.2 flow through placement with its checks, equivalence and early sign-off (423 s), the sign-off of 1.0's RTL checks (297 s) and the early sign-off of 1.0 (207 s) |
| `make bench` | every testbench run in Verilator (1.0) |
| `make place`, `make route`, `make gds` | the 1.0 flow into `build/ame/`, each stage rerun only when its inputs change; `make gds` includes the post-route ECO stage |
| `make handoff` | the hand-off views of 1.0 |
| `make eco-src`, `make eco-bench` | the patched copy of release 1.1 in `build/eco/src`, and its testbench runs |
| `make eco-all` | release 1.1: the patched copy and cases, the patched synthesis, the ECO layout, its views, its own checks and its equivalence proof |
| `make triage`, `make hold-census` | the worst endpoints by unit and class, and the hold cells by stage |
| `make grade-all` | release 2.0: the grade's copy of the source, its layout, IR with the memory check, pictures, views, own checks and equivalence proof |
| `make lp-all` | release 2.2: its copy of the source with the gates, its layout, IR, pictures, views of both modes, own checks, equivalence proof, power run, gate testbench, macro activity check and their failure demonstrations |
| `make lp21-all` | the rebuild of release 2.1 into its own folder, for its digests |
| `make lp-arrival`, `make lp-model-check` | the port registers' arrival against 1.x, and the views of both modes against the flat timing |
| `make lp-clock-split` | the clock paths of 2.1 and 2.2 split into wire and cells at SS and FF |
| `make gate-bench`, `make macro-clock-bench` | the gate testbench of 2.1 and 2.2, and the released testbench with the memories' clock check |
| `make power`, `make power POWER_LEVEL=ame_1200_lp` | the power of 2.0 or 2.2 at TT on the workload by group, unit, macro clock pin and register group |
| `make grade-timing`, `make lp-timing` | slack by class of path on the routed 2.0 or 2.2 layout |
| `make exit-off-bench`, `make exit-off-bench-grade` | the early exit off bench on 1.1 and on the grade's copy |
| `make release-digests-check` | the rebuilt 1.0, 1.1, 2.0 and 2.1 files against their recorded digests |
| `make signoff` | every release from a clean build, in parts run side by side: 1.0 to GDS, the ECO, the grade, 2.2 with its checks, the 2.1 rebuild, the digest comparison, and the whole sign-off of `ame`, `ame_eco`, `ame_1200` and `ame_1200_lp`; each part logs to `build/signoff/make/`, and `summary.txt` gives every verdict and time |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, hold margin, spare cells, the 1.1 ECO, the 1.2 GHz grade, its power recovery and release 2.2
- `doc/interface.rst`: ports, streams and registers
- `doc/integration.rst`: the integration notes, with what changed in 1.1 and what differs in 2.0, 2.1 and 2.2
- `doc/design_review.rst`: the review findings and what covers each
- `doc/testbench.rst`: the testbench runs and the surviving mutants
- `doc/checks.rst`: the project's own checks
- `runs/`: the run table and the records of runs that decided something
- `tools/README.rst`: the tools, their versions and the step each runs
