Awka-AME releases
=================

Six releases of the block are built from this tree. ``rtl/``, ``tb/``,
``model/`` and ``tests/cases`` are as released in 1.0. The 1.1 changes are
patches in ``eco/`` applied to a copy, the grade copies the patched source
again, 2.1 and 2.2 apply the patches in ``lp/rtl/`` to copies of their own,
and 3.0 applies its patches in ``compact/rtl/`` and ``compact/tb/`` to a
copy of 2.2's source.
The flow scripts take the settings of 2.0 to 3.0 through variables, and
``make signoff`` compares every rebuild of an earlier release with the
SHA-256 digests of its released layouts and views
(``views/release_digests.sha256``).

.. list-table::
   :header-rows: 1

Release 1.1 adds ``early_exit_off`` (bit 14 of ``SEARCH``), which holds a CU's
search time fixed for its shape and configuration, as a metal-only ECO of
release 1.0 at 943 ps (1.06 GHz). Release 2.0 is the 1.2 GHz grade, ungated,
2.1 the same design with its memory and register clocks gated and an earlier
clock tree and views, and 2.2 the gated grade with its port registers clocked
within 5 ps of 1.x and timing models of both modes held to the flat timing.
The integration notes give what differs for a user in each release.

Release 2.2
-----------

Release 2.2 (commit bfae43d) was signed off from a fresh clone: one
``make signoff`` rebuilt every release from an empty build folder and gave
SIGNOFF PASS at ``ame``, ``ame_eco``, ``ame_1200`` and ``ame_1200_lp`` (31
checks passed each), with every own check of 2.2 passing, all 67 digests of
1.0, 1.1, 2.0 and 2.1 equal and all 14 parts passed, in 142 minutes with at
most 30.0 GiB in use (record "Release 2.2").

Its figures are from that run: slack, power, IR, coverage and mutants from
the sign-off run of ``ame_1200_lp``, the other rows from the make target
that they name, run on the same layout. The SRAMs have typical timing views
only, so the timing, power and IR figures that rest on them are estimates.

   * - release
     - what
     - commit
     - built by
   * - 3.0
     - the compact derivative of 2.2: a CU loader without flop stores, in a 2.8% smaller outline, on its second layout with the status crossing mended (the first layout is commit 9dcdb36)
     - 8bb8195
     - ``make compact-all``, into ``build/ame_compact/``
   * - 2.2
     - the gated grade with the FF arrival and the timing models closed
     - bfae43d
     - ``make lp-all``, into ``build/ame_1200_lp/``
   * - 2.1
     - power recovery of the 1.2 GHz grade, 833 ps, not signed off
     - 7d3e4f1
     - ``make lp21-all``, into ``build/ame_1200_lp_2_1/``
   * - 2.0
     - 1.2 GHz grade of 1.1, 833 ps
     - 23ccbaf
     - ``make grade-all``, into ``build/ame_1200/``
   * - 1.1
     - metal-only ECO of 1.0, ``early_exit_off``
     - e70a02a
     - ``make eco-all``, into ``build/eco/``
   * - 1.0
     - first release, 943 ps
     - 2142a21
     - ``make gds``, into ``build/ame/``

Release 3.0, first layout
-------------------------

The first signed-off layout of 3.0 (commit 9dcdb36, run ``so_c1``) gave
setup +23.0 / +118.0 / +167.5 ps and hold +18.5 / +10.0 / +4.5 ps in mode
func at SS / TT / FF, shift setup +670.2 ps and hold +3.9 ps, 66.44 mW, the
cost loop +54.2 ps, models within 2.3 ps of the flat timing, 48,923 cells
counted by ``check-vt`` with 10.8% SLVT and 52.62% routed utilisation. Its
review found five faults, each closed at its cause before that release: a CU
marked complete early and the unreachable loader interlock (a checker bound
into the loader, and the interlock removed in a second RTL patch), the
post-route hold margin (the stages time on sign-off's extraction), and the
cost loop's skew and the port-register arrival (one leaf for the loop, the
tree's gates parked before the leaves are timed). The loader's planned size
was corrected to the 6,807 cells and 1,656 flops measured at freeze. That
layout returned status and counters from before a reset for longer than
the interface's age bound, which the second layout mends (record "Release
3.0 with the status crossing mended").

Power of 2.2 beside the first full pass of 3.0, from the project's power
runs at TT on the workload (``make lp-power`` and ``make compact-power``,
records "Release 2.2" and "Release 3.0 first full pass"). The macro figures
are estimates from the kit's typical-only model, which charges every clock
edge whatever the chip enable. The release record of 3.0 gives the figures
of its released layout.

.. list-table::
   :header-rows: 1

The records "Release 2.2 clock tree" and "Release 2.1 clock tree" give how
those trees were built and why. The placement by unit of 2.1 and 2.2 is
``runs/placement_units_2_1.png``, and the 2.1 and 2.0 layouts are
``runs/layout_2_1.png`` and ``runs/layout_2_0.png``.

Hand-off views of 1.0 to 2.2
----------------------------

``make handoff``, ``make eco-handoff``, ``make grade-handoff``,
``make lp21-all`` and ``make lp-handoff`` build the views of 1.0, 1.1, 2.0,
2.1 and 2.2 into ``handoff/`` of their build folders, each step only when its
inputs change. Sign-off's rebuilt check holds the committed views of 2.2
equal to a rebuild, and ``make signoff`` holds those of 1.0 to 2.1 to their
digests.

   * - target
     - specification
     - 2.2 at 833 ps
   * - setup slack, func, SS / TT / FF
     - at least 0
     - +25.8 / +121.0 / +168.7 ps
   * - hold slack, func, SS / TT / FF
     - at least 0
     - +16.2 / +10.4 / +3.6 ps
   * - setup and hold, mode shift (100 MHz)
     - at least 0
     - +678.0 ps setup at SS, +2.7 ps hold at FF
   * - cost loop
     - one cycle
     - one cycle, +39.2 ps setup at SS (``make lp-timing``)
   * - power at TT on the workload (``power_mw``)
     - at most 82.0 mW
     - 66.6 mW (66.4 mW by ``make lp-power``)
   * - CU cycles on the workload (``bench_cu_cycles``)
     - 20,207
     - 20,207
   * - mean ``clk`` arrival at the port registers, SS / FF
     - within 5 ps of 1.x's 256.9 / 160.7 ps
     - 259.9 / 164.1 ps (``make lp-arrival``)
   * - clock insertion at SS, every flop and SRAM clock pin, gates included
     - at most 350 ps
     - latest 287.6 ps (``make lp-checks``)
   * - memories ahead of the registers' mean, SS / FF
     - about 60 ps at SS
     - 48 to 73 / 25 to 46 ps
   * - timing models against flat timing, func and shift
     - within 5 ps at every port, both ways
     - func within 0.95 ps, shift within 1.18 ps (``make lp-model-check``)
   * - die area (``die_area_um2``)
     - 34,168 to 34,170 um2
     - 34,169 um2
   * - pins
     - those of 1.0
     - abstract byte-equal to 1.0's
   * - utilisation
     - at most 53%
     - 52.94% routed, 52.35% placed
   * - placed cells
     - at most 96,000
     - 53,872 with taps (``check-vt``)
   * - SLVT share
     - at most 35% of cells
     - 6.7%
   * - static IR drop, with the SRAM estimates
     - 2% per rail
     - 0.20% (1.4 mV)
   * - clock skew, port registers from the mean
     - sign-off limits
     - 19.1 ps at most (FF, limit 41.7)
   * - router violations, DRC, LVS
     - none
     - 0, 0, clean
   * - coverage, mutants
     - 90% lines and branches; 85% and 70%
     - 98.7%, 97.9%; 93.3% (28 of 30) and 85% (17 of 20)
   * - scan
     - eight chains
     - chains 0 to 6 of 1,326 stages on clk, chain 7 of 743 on reg_clk, shift simulated (``check-scan``)
   * - gate testbench
     - every gate pulses in exactly its access or load cycles
     - 17 runs pass, with 264 and 322 CU buffer collision cycles, capture mode and three four-state runs; every run fails on a held-open gate (``make gate-bench``, ``gate-bench-fails``)

Make targets of the earlier releases
------------------------------------

The README lists the targets of the current release. These build and check the earlier ones.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make bench``
     - every testbench run in Verilator (1.0)
   * - ``make place``, ``make route``, ``make gds``
     - the 1.0 flow into ``build/ame/``, each stage rerun only when its inputs change; ``make gds`` includes the post-route ECO stage
   * - ``make handoff``
     - the hand-off views of 1.0
   * - ``make eco-src``, ``make eco-bench``
     - the patched copy of release 1.1 in ``build/eco/src``, and its testbench runs
   * - ``make eco-all``
     - release 1.1: the patched copy and cases, the patched synthesis, the ECO layout, its views, its own checks and its equivalence proof
   * - ``make triage``, ``make hold-census``
     - the worst endpoints by unit and class, and the hold cells by stage
   * - ``make grade-all``
     - release 2.0: the grade's copy of the source, its layout, IR with the memory check, pictures, views, own checks and equivalence proof
   * - ``make lp-all``
     - release 2.2: its copy of the source with the gates, its layout, IR, pictures, views of both modes, own checks, equivalence proof, power run, gate testbench, macro activity check and their failure demonstrations
   * - ``make lp21-all``
     - the rebuild of release 2.1 into its own folder, for its digests
   * - ``make lp-arrival``, ``make lp-model-check``
     - the port registers' arrival against 1.x, and the views of both modes against the flat timing
   * - ``make lp-clock-split``
     - the clock paths of 2.1 and 2.2 split into wire and cells at SS and FF
   * - ``make gate-bench``, ``make macro-clock-bench``
     - the gate testbench of 2.1 and 2.2, and the released testbench with the memories' clock check
   * - ``make power``, ``make power POWER_LEVEL=ame_1200_lp``
     - the power of 2.0 or 2.2 at TT on the workload by group, unit, macro clock pin and register group
   * - ``make grade-timing``, ``make lp-timing``
     - slack by class of path on the routed 2.0 or 2.2 layout
   * - ``make exit-off-bench``, ``make exit-off-bench-grade``
     - the early exit off bench on 1.1 and on the grade's copy

Repeated code
-------------

The duplicates tool lists these repeats, which are kept on purpose:

- The benches of 1.1, 2.1 and 3.0 (early exit off, gate, loader) repeat the
  released testbench's instance of the design, clocks and stream drivers,
  because that bench is released and keeps its tasks inside its top module.
- The gate testbench of 3.0 repeats the macro and register gate lines of the
  2.2 list, which must stay as released.
- ``bench/gate_run.sh`` and ``bench/loader_run.sh`` repeat the run loop of
  ``bench/run.sh``.
- The source copies of 2.1, 2.2 and 3.0 repeat those of the grade and the
  ECO.
- The clock gate model of ``scripts/cell_models.py`` repeats the
  testbench's.
