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
um2), with 48,140 placed cells. At its ports it is 2.2: the same function,
register map, `clk` at 833 ps, pin edges, order and layers and eight scan
chains. The current-CU stream runs slower, at about one beat in 4.6 cycles
(integration notes, section "Release 3.0").

![Routed layout of release 3.0](doc/layout.png)

## Status

**Release 3.0 is signed off on its second layout (commit 8bb8195), with the
status crossing mended.** The first layout (commit 9dcdb36) returned status
and counters from before a reset for longer than the interface's age bound.
A third RTL patch of 3.0 keeps the status handshake running through a core
reset and makes the register side skip the first request after a register
reset, and the block was laid out again from synthesis (record "Release 3.0
with the status crossing mended"). The earlier releases keep their RTL and
their fault, which the interface states.

The whole sign-off of `ame_compact` on the new layout (run `so_c2`) gave
SIGNOFF PASS with 29 checks passed, against the locked limits with 3.0's
outline goal and exact `cu_cycles`, and every own check of 3.0 passed on it,
each shown failing on a bad input. One `make signoff` from a fresh clone
of 8bb8195, run with an empty `HOME`, rebuilt every release from an empty
build folder and gave SIGNOFF PASS at all five levels (`ame`, `ame_eco`,
`ame_1200`, `ame_1200_lp` with 31 checks passed each, and `ame_compact` with
30). All 18 parts passed, the 3.0 checks part with
`compact-status-bench-fails` included, and all 109 digests were equal, the
new ones of 3.0 included. The run took 180 minutes with at most 33.1 GiB in
use, against 80 minutes for the first layout's run. The CI time in the table
below was measured before the 3.0 lane gained the status reads' failure
demonstration.

`signoff/pending` is empty and absent, because every check of sign-off
passes on every level. Sign-off is the installed `signoff` command; only
SIGNOFF PASS is signed off. The project's own checks (`doc/checks.rst`)
stand beside it, each shown failing on a bad input.

The 3.0 testbench now reads `CU_COUNT` and `STATUS` back to back through a
core reset and a register reset and checks the age of every `CU_COUNT` read
(testbench guide, section "Status reads through resets in 3.0"). Without the
mend both runs fail, which `make compact-status-bench-fails` shows. After a
register reset, reads return 0 for the first four `reg_clk` cycles, as the
interface states.

The new layout needed a larger margin in the post-route hold stages (4.5 ps,
2.5 ps before). On it the router's timer read up to 3.02 ps more hold slack
than sign-off's on the same parasitics, in mode shift, and the margin check
now times the final layout on sign-off's extraction in both timers, because
the last post-route stage had repaired and its own report uses the router's
extraction.

## Targets and measured results

Figures of release 3.0 at 833 ps, from the whole sign-off run of
`ame_compact` with `--record` on the layout of commit 8bb8195 (run `so_c2`,
whose figures stand in `runs/signoff.csv`) and the make targets named, run on
the same layout (record "Release 3.0 with the status crossing mended"). The SRAMs have typical
timing views only, so the timing, power and IR figures that rest on them are
estimates. The figures of earlier releases are in the release history
(`doc/releases.rst`).

| target | specification | 3.0 measured | run |
| --- | --- | --- | --- |
| setup slack, func, SS / TT / FF | at least 0 | +26.7 / +124.8 / +169.2 ps | sign-off `so_c2` |
| hold slack, func, SS / TT / FF | at least 0 | +24.5 / +13.1 / +4.1 ps | sign-off `so_c2` |
| setup and hold, mode shift (100 MHz) | at least 0 | +683.5 ps setup at SS, +4.1 ps hold at FF | sign-off `so_c2` |
| cost loop | one cycle | one cycle, +36.2 ps setup at SS | `make compact-timing` |
| power at TT on the workload (`power_mw`) | at most 67.6 mW | 66.5 mW (66.3 mW by the project's own run) | sign-off `so_c2`; `make compact-power` |
| CU cycles on the workload (`bench_cu_cycles`) | exactly 20,136 | 20,136 | sign-off `so_c2` |
| candidate cycles (`bench_full_candidate_cycles`) | at most 320 | 320 | sign-off `so_c2` |
| window-to-cost time of each workload CU | as 2.2 | equal for all six CUs | `make window-cost-check` |
| mean `clk` arrival at the port registers, SS / FF | within 5 ps of 1.x's 256.9 / 160.7 ps | 257.7 / 161.4 ps | `make compact-arrival` |
| clock insertion at SS, every flop and SRAM clock pin, gates included | at most 350 ps | latest 284.8 ps | `make compact-checks` |
| timing models against flat timing, func and shift | within 5 ps at every port | within 1.4 ps | `make compact-model-check` |
| post-route hold margin against sign-off's timing | covers the worst difference and 1.0 ps | 4.5 ps against 4.1 ps needed | `make compact-hold-margin` |
| die area (`die_area_um2`) | 33,197 to 33,199 um2 | 33,198 um2 (221.940 x 149.580 um) | sign-off `so_c2` |
| pins | the edges, order, layers and shapes of 1.0 | as 1.0, spread over the new edges | `make compact-check-pins` |
| utilisation | 52.5% to 53% routed | 52.51% routed, 52.11% placed | `make compact-checks` |
| placed cells | at most 95,000 | 48,140 counted by `check-vt`, 42,569 synthesized | `check-vt`; sign-off `so_c2` |
| SLVT share | at most 35% of cells | 11.4% | `check-vt` |
| static IR drop, with the SRAM estimates | 2% per rail | 0.21% VDD, 0.24% VSS | sign-off `so_c2` |
| clock skew, port registers from the mean | at most 41.7 ps | 11.3 ps | sign-off `so_c2` |
| router violations, DRC, LVS | none | 0, 0, clean | sign-off `so_c2` |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.7%, 97.9%; 93.3% (28 of 30) and 85% (17 of 20) | sign-off `so_c2` |
| scan | eight chains | chains 0 to 6 of 1,190 stages each on `clk`, chain 7 of 744 on `reg_clk`, shift simulated | `check-scan` |
| gate testbench | every gate pulses in exactly its access or load cycles | 17 runs pass, each failing on a held-open gate | `make gate-compact-bench`, `gate-compact-bench-fails` |
| loader tests and checks | the pyramid, headers in mid-CU, each reset alone, collisions, seven accesses a word, completion, FIFO order | 6 runs pass; 8 planted faults, each caught | `make loader-bench`, `loader-bench-fails` |
| status and counter age through each reset | at most 16 `clk` and 4 `reg_clk` cycles, 0 in the first four `reg_clk` cycles after a register reset | every `CU_COUNT` read within it; both runs fail without the mend | sign-off `so_c2` (bench); `make compact-status-bench-fails` |

## Open items

- Figures of the new layout that are worse than the first layout's, from
  the new synthesis and placement and not traced further: the cost loop
  (+36.2 against +54.2 ps at SS), hold at FF (+4.1 against +4.5 ps), power
  (66.52 against 66.44 mW) and the routed utilisation, 0.01% above the
  bottom of its range.
- The router's timer reads up to 3.02 ps more hold slack than sign-off's on
  the same parasitics in mode shift (1.25 ps on the first layout), which
  set the hold stages' margin of 4.5 ps. The cause was not traced.
- The status reads' checks test `CU_COUNT` for age, and `STATUS` bits 1 and
  2 only through a core reset, not the other counters or `STATUS` bit 0.
  Their window is lenient by about one `reg_clk` cycle, and the four-cycle
  limit after a register reset rests on `clk` being faster than about
  1.67 ns.
- Releases 1.0 to 2.2 keep the stale status reads around a reset, because
  their RTL is locked. The interface states what they return.
- The `reg_clk` registers come 33 ps later than in 1.x at SS and 13 ps
  later than in 2.2, because the register block sits east in the placement
  of the 3.0 synthesis. No limit is set for them.
- No run makes the head of the loader's FIFO name the word of a read in
  flight. The adjacency check shows on every run that it does not happen.
- The route stage's report, and the report of a post-route stage that
  repaired, still use the router's extraction, and the hold margin check
  compares in mode shift only the ends that both timers list.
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
| `make compact-all` | release 3.0: its copy of the source with its three RTL patches and its testbench patch, its layout, IR with the memory check, pictures, views of both modes, own checks (with `compact-hold-margin`) and equivalence proof, into `build/ame_compact/` |
| `make compact-handoff`, `make compact-handoff-views` | the hand-off views of 3.0: GDS, abstract, routed netlist, SPEF as sign-off extracts it, timing models and block constraints at SS and FF in modes func and shift, and timing reports; the second copies the abstract, models and constraints into `views/3.0/` |
| `make compact-arrival`, `make compact-model-check`, `make compact-power`, `make compact-timing`, `make compact-hold-margin` | the arrival, model, power and macro activity, and hold margin checks of 3.0, and its slack by class of path |
| `make loader-bench`, `make gate-compact-bench`, `make window-cost-check` | the loader tests with the loader checks, the gate testbench and the window-to-cost check of 3.0; each has a `-fails` target |
| `make compact-status-bench-fails` | the 3.0 testbench's `core_reset` and `reg_reset` runs on 3.0 without the status crossing's mend, which must fail with their own symptoms |
| `make release-digests-check`, `make compact-digests` | the rebuilt files of 1.0 to 3.0 (final DEF, routed netlist, SPEF, GDS, chain record and views) against their recorded digests in `views/release_digests.sha256`, 109 files; the second rewrites the rows of 3.0 from its build |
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
