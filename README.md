# Awka-AME

Awka-AME is the affine motion estimator of a VVC/AV1 encoder core. For each
coding unit of 16 or 32 luma samples in each direction it searches a 128x128
reference window at quarter, half and full resolution and returns the two
control-point vectors of the four-parameter affine model at 1/16 sample with
their cost, bit-exact to the model in `model/`. It is hardened as one flat
ASAP7 macro at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV, with nine
SRAMs and about 55,000 placed cells.

![Routed layout](doc/layout.png)

**Status: SIGNOFF PASS.** `make signoff`, run from a fresh clone of commit
6bae618, rebuilt the layout from synthesis to GDS, passed the project's own
checks, and the whole sign-off run gave SIGNOFF PASS (29 checks passed, its
figures within 2% of `runs/signoff.csv`). In that clone the lock check had
no locked copy beside it to compare; CI runs it.

The RTL and the outline are frozen (see the specification's "RTL freeze").

## Targets and measured results

Figures are from the whole sign-off run `signoff run signoff/ame.toml
--record` on the layout built from commit 223c41e (recorded in
`runs/signoff.csv`), unless the row says otherwise. The SRAMs have typical
timing views only, so the timing, power and IR figures that rest on them are
estimates.

| target | specification | measured |
| --- | --- | --- |
| setup slack, func, SS / TT / FF | at least 0 at 943 ps | +40.9 / +183.1 / +243.5 ps |
| hold slack, func, SS / TT / FF | at least 0 | +29.4 / +19.5 / +12.4 ps |
| setup and hold, mode shift (100 MHz) | at least 0 | +788.6 ps setup at SS, +12.4 ps hold at FF |
| cost loop | one cycle | one cycle (`ame_sad_cost`), within the setup slack above |
| clock insertion at SS, every flop and SRAM clock pin | at most 350 ps | clk 204 to 286 ps, reg_clk 155 to 162 ps (`make check-insertion`) |
| clock skew, port registers from the mean | sign-off limits | 19.8 ps skew, 8.4 ps at most |
| full-level candidate (`bench_full_candidate_cycles`) | 320 cycles | 320 |
| placed cells | about 48,000 | 54,925 (44,939 after synthesis, about 5,200 hold buffers) |
| utilisation, 3:2 outline | 53% | 53.3%, core 220.86 x 147.42 um, die 225.18 x 151.74 um |
| SLVT share | at most 35% of cells | 7.4% (`make check-vt`) |
| static IR drop, with the SRAM estimates | 2% per rail | 0.34% (2.4 mV) |
| power, workload run at TT | | 87.4 mW, 66.7 mW of it in the SRAMs |
| router violations, DRC, LVS | none | 0, 0, clean |
| coverage | 90% lines and branches | 98.7% lines, 97.9% branches |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) |
| scan | eight chains | 7 on clk of 1,325 or 1,326 flops, 1 on reg_clk of 741, shift verified (`make check-scan`) |

## What is closed and what is open

Closed: the specification and interface, the bit-exact model and its unit
tests, the whole RTL at full size with `LANES = 8`, the testbench (twelve
runs, all passing on the RTL and on both netlists from random starts), the
floorplan, power grid, scan, clock tree, routing and GDS, and every check of
the whole sign-off run. `signoff/pending` is therefore empty and absent.

Open: six mutants that
survive and cannot be seen at the ports (listed with reasons in
the testbench guide); the cost saturation at 2^20 - 1, which no input can
reach (the largest cost is 326,655); the CU loader at 9,241 cells against a
plan of 2,500, because its staging stores are flops; and the placed count,
above the planned 48,000 because hold repair on the scan links added about
5,200 buffers.

Sign-off is the installed `signoff` command; only SIGNOFF PASS is signed off.
Items not met stand in `signoff/pending` with their figures. The own checks
of the checks guide (scan shift, four-state reset, insertion, Vt share) stand
beside it, each shown failing on a bad input.

## Using the repository

You need the installed sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their
versions and the step each one runs. OpenROAD, Yosys, Verilator, KLayout and
Python 3 with NumPy do the rest.

| command | what it does |
| --- | --- |
| `make ci` | the test command, which `.ci/run` calls: model unit tests, regenerated cases, `signoff --only lock,design,bench,coverage,mutants`, the flow through placement with the placed-design check, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check |
| `make bench` | every testbench run in Verilator |
| `make place`, `make route`, `make gds` | the flow into `build/ame/`, each stage rerun only when its inputs change |
| `make signoff` | everything from a clean build to GDS, the own checks and the whole sign-off |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, streams and registers
- `doc/design_review.rst`: the review findings and what covers each
- `doc/testbench.rst`: the testbench runs and the surviving mutants
- `doc/checks.rst`: the project's own checks
- `runs/`: the run table and the records of runs that decided something
- `tools/README.rst`: the tools, their versions and the step each runs
