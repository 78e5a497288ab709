# Awka-AME

Awka-AME is the affine motion estimator of a VVC/AV1 encoder core. For each
coding unit of 16 or 32 luma samples in each direction it searches a 128x128
reference window at quarter, half and full resolution and returns the two
control-point vectors of the four-parameter affine model at 1/16 sample with
their cost, bit-exact to the model in `model/`. It is hardened as one flat
ASAP7 macro at SS, 0.63 V, 100 C with 5% OCV, with nine SRAMs.

Release 3.0 is the compact derivative of release 2.2, the gated 1.2 GHz
grade. Its CU loader builds each subblock word of the CU pyramid in the CU
buffer by read-modify-write in place of flop stores, and the block is laid
out in a 3:2 outline 2.8% smaller than 2.2's (221.940 x 149.580 um, 33,198
um2), with 48,923 placed cells. At its ports it is 2.2: the same function,
register map, `clk` at 833 ps, pin edges, order and layers and eight scan
chains. The current-CU stream runs slower, at about one beat in 4.6 cycles
(integration notes, section "Release 3.0").

![Routed layout of release 3.0](doc/layout.png)

## Status

**Release 3.0 (commit 9dcdb36) is signed off.** One `make signoff`
from a fresh clone of 9dcdb36 rebuilt every release from an empty build
folder and gave SIGNOFF PASS at all five levels (`ame`, `ame_eco`,
`ame_1200`, `ame_1200_lp` with 31 checks passed each, and `ame_compact` with
30), against the locked limits with 3.0's outline goal and exact
`cu_cycles`. Every own check of 3.0 passed, each shown failing on a bad
input, all 88 digests of 1.0 to 2.2 were equal, and all 18 parts passed in
80 minutes with at most 29.4 GiB in use (record "Release 3.0", section
"Fresh clone").

`signoff/pending` is empty and absent, because every check of sign-off
passes on every level. Sign-off is the installed `signoff` command; only
SIGNOFF PASS is signed off. The project's own checks (`doc/checks.rst`)
stand beside it, each shown failing on a bad input.

The review of the first pass found five faults (review rows 61 to 65), and
each is closed at its cause:

- A CU marked complete early and the unreachable interlock: a checker bound
  into the loader now asserts the completion rule and that no two segments
  pushed one after the other name the same word, in every loader run and a
  second run of every released run, and the interlock went in a second RTL
  patch after freeze.
- The hold margin: the post-route stages now time on parasitics extracted as
  sign-off extracts them, and their margin of 2.5 ps (6.0 ps before) covers
  the worst difference over every hold end of both modes at FF.
- The cost loop's skew and the arrival: the loop's registers share one leaf
  (1.3 ps apart at SS, 10 ps before), the tree's gates are parked before the
  leaves are timed, and the port registers' mean sits 2.2 ps under 1.x at SS
  and 0.2 ps under at FF.

The loader's planned size is corrected to the 6,807 cells and 1,656 flops
measured at freeze. The plan's estimate of about 3,500 cells and 1,500 flops
left out the FIFO's four-way input selects (about 1,800 cells) and the
inverter that each of the kit's flops needs behind its inverted output (about
1,270 cells).

## Targets and measured results

Figures of release 3.0 at 833 ps, from the whole sign-off run of `ame_compact` with `--record` on the released
layout (run `so_c1`, whose figures stand in `runs/signoff.csv`) and the make
targets named, run on the same layout (record "Release 3.0"). The SRAMs have typical
timing views only, so the timing, power and IR figures that rest on them are
estimates. The figures of earlier releases are in the release history
(`doc/releases.rst`).

| target | specification | 3.0 measured | run |
| --- | --- | --- | --- |
| setup slack, func, SS / TT / FF | at least 0 | +23.0 / +118.0 / +167.5 ps | sign-off `so_c1` |
| hold slack, func, SS / TT / FF | at least 0 | +18.5 / +10.0 / +4.5 ps | sign-off `so_c1` |
| setup and hold, mode shift (100 MHz) | at least 0 | +670.2 ps setup at SS, +3.9 ps hold at FF | sign-off `so_c1` |
| cost loop | one cycle | one cycle, +54.2 ps setup at SS | `make compact-timing` |
| power at TT on the workload (`power_mw`) | at most 67.6 mW | 66.4 mW (66.2 mW by the project's own run) | sign-off `so_c1`; `make compact-power` |
| CU cycles on the workload (`bench_cu_cycles`) | exactly 20,136 | 20,136 | sign-off `so_c1` |
| candidate cycles (`bench_full_candidate_cycles`) | at most 320 | 320 | sign-off `so_c1` |
| window-to-cost time of each workload CU | as 2.2 | equal for all six CUs | `make window-cost-check` |
| mean `clk` arrival at the port registers, SS / FF | within 5 ps of 1.x's 256.9 / 160.7 ps | 254.7 / 160.5 ps | `make compact-arrival` |
| clock insertion at SS, every flop and SRAM clock pin, gates included | at most 350 ps | latest 282.7 ps | `make compact-checks` |
| timing models against flat timing, func and shift | within 5 ps at every port | within 2.3 ps | `make compact-model-check` |
| post-route hold margin against sign-off's extraction | covers the worst difference and 1.0 ps | 2.5 ps against 2.3 ps needed | `make compact-hold-margin` |
| die area (`die_area_um2`) | 33,197 to 33,199 um2 | 33,198 um2 (221.940 x 149.580 um) | sign-off `so_c1` |
| pins | the edges, order, layers and shapes of 1.0 | as 1.0, spread over the new edges | `make compact-check-pins` |
| utilisation | 52.5% to 53% routed | 52.62% routed, 52.14% placed | `make compact-checks` |
| placed cells | at most 95,000 | 48,923 with taps, 42,728 synthesized | `check-vt`; sign-off `so_c1` |
| SLVT share | at most 35% of cells | 10.8% | `check-vt` |
| static IR drop, with the SRAM estimates | 2% per rail | 0.21% VDD, 0.23% VSS | sign-off `so_c1` |
| clock skew, port registers from the mean | at most 41.7 ps | 11.7 ps | sign-off `so_c1` |
| router violations, DRC, LVS | none | 0, 0, clean | sign-off `so_c1` |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.7%, 97.9%; 93.3% (28 of 30) and 85% (17 of 20) | sign-off `so_c1` |
| scan | eight chains | chains 0 to 6 of 1,190 and 1,191 stages on `clk`, chain 7 of 743 on `reg_clk`, shift simulated | `check-scan` |
| gate testbench | every gate pulses in exactly its access or load cycles | 17 runs pass, each failing on a held-open gate | `make gate-compact-bench`, `gate-compact-bench-fails` |
| loader tests and checks | the pyramid, headers in mid-CU, each reset alone, collisions, seven accesses a word, completion, FIFO order | 6 runs pass; 8 planted faults, each caught | `make loader-bench`, `loader-bench-fails` |

## Open items

- Figures worse than the first pass, each with its cause in the record
  "Release 3.0": setup at TT and FF (+118.0 and +167.5 ps), hold in mode
  shift at FF (+3.9 against +4.0 ps), power (66.44 against 66.35 mW), the
  memories' lead at FF (24.3 against 27.0 ps at least) and the models'
  agreement with flat timing (2.3 against 0.7 ps).
- The `reg_clk` registers come 29 ps later than in 1.x at SS and 8 ps later
  than in 2.2, because the register block moved east in the placement of
  the new synthesis. No limit is set for them.
- The 2.2 ps by which the view of `res_ready` reads less setup slack than
  the flat timing was not traced; it is on the safe side.
- No run makes the head of the loader's FIFO name the word of a read in
  flight. The adjacency check shows on every run that it does not happen.
- The route stage's own report still uses the router's extraction, and the
  hold margin check compares in mode shift only the ends that both timers
  list.
- The CU buffer's gate enable comes through about five levels of loader
  logic, where 2.2 took it from registers. Every clock gate's enable meets setup
  with 93 ps or more at SS (`make compact-timing`), but this one is clocked
  from the memories' early branch.
- The 3.0 gate testbench passes a CU buffer enable that is high in extra
  cycles; the loader tests' `accesses` run catches that one. The
  window-to-cost check covers the workload's six CUs only.
- From 2.2 and still open: the gate testbenches stay outside the mutant run,
  eight holding groups stay ungated, the macro power figures are estimates,
  the LEF has no antenna data, and the equivalence proof's run time depends
  on its wall budget.
- Repeated code that the duplicates tool lists, kept on purpose for the
  reasons in the release history.

## Building, testing and signing off

You need the installed sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their
versions and the step each one runs. `tools/` holds everything that is
specific to those tools. OpenROAD, Yosys, Verilator, KLayout, GNU patch and
Python 3 with NumPy do the rest. `build/` holds every result and is never
committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command, which `.ci/run` calls: model unit tests, regenerated cases and the patched sources of every release, then three lanes side by side: the flow of 1.0 through placement with its checks, equivalence and early sign-off, with the bench checks of 1.1 and 2.0 and the 2.2 gate testbench, at 4 threads; the flow of 3.0 through placement with the placed-design, floorplan and pin checks, equivalence and early sign-off, with the loader tests, the 3.0 gate testbench and the window-to-cost check, at 8 threads; and `signoff --only lock,design,bench,coverage,mutants` for 1.0 and 3.0 and `lock,design,bench` for 2.2, at 4 threads. Alone from a fresh clone of 39f7fac with an empty `HOME`, `.ci/run` passed in about 11 minutes, 696 s in `make ci`, set by the sign-off lane (record "Release 3.0", section "CI alone") |
| `make compact-all` | release 3.0: its copy of the source with its two patches, its layout, IR with the memory check, pictures, views of both modes, own checks (with `compact-hold-margin`) and equivalence proof, into `build/ame_compact/` |
| `make compact-handoff`, `make compact-handoff-views` | the hand-off views of 3.0: GDS, abstract, routed netlist, SPEF as sign-off extracts it, timing models and block constraints at SS and FF in modes func and shift, and timing reports; the second copies the abstract, models and constraints into `views/3.0/` |
| `make compact-arrival`, `make compact-model-check`, `make compact-power`, `make compact-timing`, `make compact-hold-margin` | the arrival, model, power and macro activity, and hold margin checks of 3.0, and its slack by class of path |
| `make loader-bench`, `make gate-compact-bench`, `make window-cost-check` | the loader tests with the loader checks, the gate testbench and the window-to-cost check of 3.0; each has a `-fails` target |
| `make release-digests-check` | the rebuilt files of 1.0 to 3.0 (final DEF, routed netlist, SPEF, GDS, chain record and views) against their recorded digests in `views/release_digests.sha256`, 109 files |
| `make signoff` | every release from a clean build, in parts run side by side: the layouts and checks of 1.0 to 3.0, the digest comparison and the whole sign-off of `ame`, `ame_eco`, `ame_1200`, `ame_1200_lp` and `ame_compact`; each part logs to `build/signoff/make/`, and `summary.txt` gives every verdict and time |

The make targets of the earlier releases are listed in the release history.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, hold margin, spare cells and every release up to 3.0
- `doc/interface.rst`: ports, streams and registers
- `doc/integration.rst`: the integration notes, with what differs in each release
- `doc/releases.rst`: the release history, with the figures, power and views of the earlier releases
- `doc/design_review.rst`: the review findings and what covers each
- `doc/testbench.rst`: the testbench runs, the loader checks and the surviving mutants
- `doc/checks.rst`: the project's own checks
- `runs/`: the run table and the records of runs that decided something
- `tools/README.rst`: the tools, their versions and the step each runs
