Release 3.0
===========

Release 3.0 is the closure of the compact derivative. It takes the frozen
RTL with the loader's interlock removed (``compact/rtl/02_no_interlock.patch``),
a clock tree whose gates are parked on their nearest trunk nets and whose
cost-loop registers share one leaf, and post-route stages that time on
parasitics extracted as sign-off extracts them, with a hold margin set from
every hold end. The outline and pins are those of RTL freeze. Every layout
stage ran at 8 threads from synthesis, in about six minutes.

Sign-off
--------

``signoff run signoff/ame_compact.toml --record`` on the layout (run
``so_c1``) passed every check against the locked limits, the outline goal and
the exact ``cu_cycles`` included::

   figures: bench_full_candidate_cycles=320 bench_cu_cycles=20136 bench_exit_off_cycle_spread=0
            synth_cells=42728 die_area_um2=33198 core_area_um2=31611 cell_area_um2=7624.1
            wire_length_um=3.6816e+05 power_mw=66.444 setup_slack_ns=0.022967 hold_slack_ns=0.003857
   SIGNOFF PASS ame_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

That run had no ``[[rebuilt]]`` table yet. With the views of this layout
committed in ``views/3.0`` and the table added, ``signoff run
signoff/ame_compact.toml --only rebuilt`` passed 9 of 9 items. Its rows in
``runs/signoff.csv`` replace those of the first pass. No item stands in
``signoff/pending``.

Findings of the review of the first pass
----------------------------------------

.. list-table::
   :header-rows: 1

   * - finding (review row)
     - cause
     - change
     - before, after
   * - a CU marked complete early passes every run (61)
     - no check of the completion rule
     - a checker bound into the loader, in every loader run, every gate
       testbench run and a second run of every released run (testbench
       guide, section "Loader checks")
     - the fault ``complete_early`` passed every run; it now fails all 6
       loader runs, all 12 released runs and all 17 gate testbench runs
       with ``loader completion: half 0 marked complete while the loader
       held its CU``
   * - the interlock is unreachable (62)
     - two segments of one word never stand next to each other in the FIFO
     - the same checker asserts that no two segments pushed one after the
       other name the same word; the interlock went in a second RTL patch
     - the fault ``push_twice`` fails the same runs with ``loader FIFO:
       adjacent segments name word 0``; the netlist is proved equal to the
       RTL of both patches
   * - the hold stages' 6.0 ps rests on one untraced end (63)
     - the router's own extraction reads less capacitance on the memory
       clock's M7 and M6 wires than sign-off's (record "Hold margin of the
       3.0 post-route stages")
     - the post-route stages of 3.0 time on parasitics extracted as sign-off
       extracts them, and the margin is the worst difference plus 1.0 ps
     - worst difference over every hold end at FF +8.66 to +1.25 ps on the
       first pass; margin 6.0 to 2.5 ps; on this layout ``make
       compact-hold-margin`` needs 2.3 ps and passes
   * - the cost loop lost 11 ps to skew (64)
     - the trunk's halving cut the loop's 104 registers over seven leaves
       that balancing left up to 16 ps apart
     - the loop's registers stay on one leaf, and the area recovery keeps a
       floor of 40 ps on each cell's own setup slack (record "Release 3.0
       clock tree")
     - best-vector against running-cost registers about 10 ps apart to
       1.3 ps at SS and 1.9 ps at FF; cost loop at SS +28.0 to +54.2 ps
   * - the SS arrival uses 4.3 of its 5 ps (65)
     - the routed mean came 8.7 ps under the tree target; on the netlist
       without the interlock the gates were timed on the clock port's net,
       and the loader's FIFO gate set the balance at 280.1 ps
     - gates parked on their nearest trunk nets before the leaves are
       timed, each tapped from the nearest net that fits, target 263.0 ps
     - port registers' mean against 1.x at SS / FF -4.3 / +1.4 to -2.2 /
       -0.2 ps; the balance is set by the target again

Figures beside the first pass and 2.2
-------------------------------------

Sign-off figures come from run ``so_c1``, the others from the make targets
named, run on the same layout. The first pass's and 2.2's are those of their
records.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 release
     - 3.0 first pass
     - 2.2
     - cause where the release is worse than the first pass
   * - setup, func, SS / TT / FF
     - +23.0 / +118.0 / +167.5 ps
     - +18.0 / +128.9 / +177.2 ps
     - +25.8 / +121.0 / +168.7 ps
     - at TT and FF the worst end is now ``ref_data[15]`` into
       ``u_ref_loader.held``, whose register sits on the north-east leaf,
       about 25 ps ahead of the port budget's reference register at TT,
       with the input's two hold delay cells in the path; far above the
       limit
   * - hold, func, SS / TT / FF
     - +18.5 / +10.0 / +4.5 ps
     - +14.2 / +8.5 / +4.0 ps
     - +16.2 / +10.4 / +3.6 ps
     -
   * - mode shift, setup at SS, hold at FF
     - +670.2 / +3.9 ps
     - +665.4 / +4.0 ps
     - +678.0 / +2.7 ps
     - hold: ``scan_in[2]`` into a scan input; the hold stages now pad only
       ends under 2.5 ps, where they padded every end under 6.0 ps
   * - cost loop at SS (``make compact-timing``)
     - +54.2 ps
     - +28.0 ps
     - +39.2 ps
     -
   * - power, sign-off / own (``make compact-power``)
     - 66.44 / 66.25 mW
     - 66.35 / 66.16 mW
     - 66.55 / 66.37 mW
     - 0.08 mW in the clock network, which has 15 more delay buffers, and
       0.1 mW in the logic of the new synthesis; limit 67.6 mW
   * - ``cu_cycles`` on the workload
     - 20,136
     - 20,136
     - 20,207
     -
   * - window-to-cost times (``make window-cost-check``)
     - equal to 2.2's for all six CUs
     - equal
     -
     -
   * - mean ``clk`` arrival at the port registers, SS / FF
       (``make compact-arrival``)
     - 254.7 / 160.5 ps (-2.2 / -0.2 against 1.x)
     - 252.6 / 162.1 ps
     - 259.9 / 164.1 ps
     -
   * - mean ``reg_clk`` arrival at the port registers, SS
     - 173.9 ps
     - 147.0 ps
     - 165.5 ps
     - the register block moved from x 59 to x 133 um in the placement of
       the new synthesis; no limit, and the register port keeps its 2.25 ns
       budgets
   * - timing models against flat timing, func and shift
       (``make compact-model-check``)
     - within 2.26 ps both ways
     - within 0.73 ps
     - within 0.95 and 1.18 ps
     - ``res_ready`` setup, where the view reads 2.2 ps less slack than the
       flat timing, the safe side; not traced
   * - latest clock pin at SS (``check-insertion``)
     - 282.7 ps
     - 287.2 ps
     - 287.6 ps
     -
   * - memories ahead of the registers' mean, SS / FF (route stage)
     - 47.5 to 70.8 / 24.3 to 45.1 ps
     - 46.8 to 70.2 / 27.0 to 47.7 ps
     - 48 to 73 / 25 to 46 ps
     - FF: the registers' mean is lower against the same memory taps
   * - clock skew at the port registers, sign-off
     - 11.7 ps at most
     - 14.4 ps
     - 19.1 ps
     -
   * - utilisation placed / routed (``check-floorplan``,
       ``check-floorplan-final``)
     - 52.14% / 52.62%
     - 52.19% / 52.63%
     - 52.35% / 52.94%
     -
   * - placed cells / SLVT share (``check-vt``)
     - 48,923 / 10.8%
     - 48,720 / 12.7%
     - 53,872 / 6.7%
     -
   * - CU loader, cells and flops (power report by unit)
     - 7,105 / 1,655
     - 6,807 / 1,656 (trial synthesis)
     - 9,241 / 2,602
     - the same RTL less the interlock; the count depends on the flat
       synthesis
   * - pins (``compact-check-pins``)
     - edges, order, layers and shapes of 1.0
     - the same
     - the abstract of 1.0
     -
   * - scan shift (``check-scan``)
     - chains 0 to 6 of 1,190 and 1,191 flops, chain 7 of 743
     - the same
     - chains 0 to 6 of 1,326, chain 7 of 743
     -
   * - four-state reset, RTL and routed (``check-reset-x``)
     - pass
     - pass
     - pass
     -
   * - gate testbench (``make gate-compact-bench``)
     - 17 runs pass, 2,010 and 2,404 loader accesses waiting on SAD reads
     - the same
     - 17 runs
     -
   * - loader tests (``make loader-bench``, ``loader-bench-fails``)
     - 6 runs pass; 8 faults, each caught
     - 6 runs; 6 faults
     -
     -
   * - macro activity (``macro-activity``)
     - 11 clock pins within 0.5% of the counted accesses
     - the same
     -
     -
   * - static IR drop, sign-off
     - 0.21% VDD, 0.23% VSS
     - 0.24%
     - 0.20%
     -
   * - coverage, mutants
     - 98.7% and 97.9%; 93.3% and 85%
     - the same
     - the same
     - the survivors are the five released ones; the five mutants drawn in
       the loader were caught
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
     -

Own checks
----------

``make compact-all`` and the own checks of 3.0 passed on the same layout,
each failure demonstration included: IR with the memory check, the abstract
check, the floorplan, scan, reset, insertion, Vt and pin checks,
equivalence, ``compact-hold-margin``, ``compact-model-check``,
``compact-arrival``, ``loader-bench``, ``gate-compact-bench``,
``window-cost-check`` and ``compact-power`` with the macro activity check.

Views
-----

``make compact-handoff-views`` copied the abstract, the timing models and the
block constraints of both modes at SS and FF into ``views/3.0``. The GDS,
routed netlist, SPEF and timing reports stay in
``build/ame_compact/handoff``. The abstract is new: the die is 221.940 x
149.580 um, and every pin keeps the edge, order, layer and shape of 1.0 at a
position spread over the new edge.

What was not checked
--------------------

- The ``reg_clk`` arrival has no target, and 3.0's is 27 ps later than the
  first pass's.
- The 2.2 ps by which the ``res_ready`` view reads less setup slack than the
  flat timing was not traced.
- No run makes the head of the FIFO name the word of a read in flight; the
  adjacency check shows on every run that it does not happen.

Fresh clone
-----------

``make signoff`` from a fresh clone of the release commit 9dcdb36, with
``build`` a link to an empty folder, rebuilt every release and 3.0 from
committed files and passed all 18 parts in 80 minutes, with at most 29.4 GiB
in use. The summary that it wrote::

   part                 verdict  start  min  note
   build-compact        passed   16:29    6
   checks-compact       passed   16:35   11
   digests              passed   16:29    2
   run-ame              passed   15:57   26  SIGNOFF PASS ame: 31 passed; not applicable: frozen, antenna, levels
   run-ame_eco          passed   16:01   25  SIGNOFF PASS ame_eco: 31 passed; not applicable: antenna, levels, faults
   run-ame_1200         passed   16:22   24  SIGNOFF PASS ame_1200: 31 passed; not applicable: antenna, levels, faults
   run-ame_1200_lp      passed   16:25   24  SIGNOFF PASS ame_1200_lp: 31 passed; not applicable: antenna, levels, faults
   run-ame_compact      passed   16:46   24  SIGNOFF PASS ame_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   wall time: 80 min, from 15:51 to 17:11
   memory in use: peak 29.4 GiB at 16:29, from 160 samples
   signoff: PASS, all 18 parts passed

The eleven build and check parts not shown passed as well. The digests part
found all 88 files of 1.0 to 2.2 equal to their recorded digests and saw its
comparison fail on a changed DEF. The sign-off run of ``ame_compact`` gave the
figures of run ``so_c1`` (setup +22.967 ps, hold +3.857 ps, power 66.444 mW,
die 33,198 um2, ``bench_cu_cycles`` 20,136), and its ``rebuilt`` and
``record`` checks passed against the committed views and the rows of
``runs/signoff.csv``, 30 checks in all. The checks part passed every own
check of 3.0 with its failure demonstration, and the clone's tree stayed
clean. All 21 files of the 3.0 release build that the digests take (final
DEF, routed netlist, SPEF, GDS, chain record and views) equal those of the
layout of run ``so_c1``.

Digests
-------

After the fresh clone's sign-off, ``scripts/release_digests.py --write``, the
command of ``make release-digests``, wrote the digests
of the 3.0 release build beside those of 1.0 to 2.2: the final DEF, routed
netlist, SPEF, GDS and chain record and the hand-off views and reports, 21
files, 109 in all. They were written from the fresh clone's build folder, and
the layout of run ``so_c1`` gives the same 21 digests. From then on ``make
signoff`` compares a 3.0 rebuild with them in its digests part, which now
waits for the 3.0 build.

CI alone
--------

``bash .ci/run`` from a fresh clone of commit 39f7fac, with ``build`` a link to
an empty folder, an empty ``HOME`` and nothing else running on the machine,
passed in about 11 minutes: ``make ci`` took 696 s for 20 steps, with its
three lanes side by side after 6 s of serial steps.

.. list-table::
   :header-rows: 1

   * - lane
     - steps, seconds
     - lane total
   * - 1.0 flow, 4 threads
     - ``place`` 40, ``check-placed`` 1, ``check-placed-fails`` 3, ``equiv`` 11,
       ``equiv-fails`` 7, ``signoff-early`` 98, ``check-floorplan`` 3,
       ``eco-ci`` 18, ``grade-ci-bench`` 18, ``gate-bench`` 26
     - 225 s
   * - 3.0 flow, 8 threads
     - ``compact-ci`` 130, ``loader-bench`` 15, ``gate-compact-bench`` 27,
       ``window-cost-check`` 24
     - 196 s
   * - sign-off, 4 threads
     - ``signoff-ci`` 246 (1.0), ``lp-ci-bench`` 18 (2.2), ``compact-ci-bench``
       426 (3.0, with the loader checks in its extra benches)
     - 690 s

The first pass's CI took 932 s from a clone of 31a3307 on another machine.
Steps that did not change, such as 1.0's ``place`` (67 to 40 s), ran faster
here by about as much, so the two times are not compared further.
