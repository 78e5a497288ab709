Release 3.0 first full pass
===========================

The first full pass took the frozen 3.0 RTL through synthesis, scan,
floorplan, placement, clock tree, routing, the post-route stages and the GDS
merge, then through one whole sign-off run of ``ame_compact`` in both modes
and through the own checks of 2.2. Every layout stage ran at 8 threads.

Sign-off
--------

The first whole run (``signoff run signoff/ame_compact.toml``) failed two
checks out of 29 judged:

::

   FAIL  slack        34 of 36 items passed, 714 s
        fail hold/func/FF: -0.000207 ns (at least 0), u_ref_loader.u_quarter_decimator.out_samples[28]$_DFFE_PP_/QN
             to u_quarter_bank1.u_macro/wdata_in[60]; 1 of 19176 endpoints miss, by 0.000207 ns in all
        fail hold/shift/FF: the same end
        error run: runs/signoff.csv has no row for ame_compact: run once with --record, and commit it
   SIGNOFF FAIL ame_compact (not signed off): 27 passed; failed: slack, record

The hold stages had read +4.9 ps at that end. Timed with the router's timer
on sign-off's own FF parasitics, the end reads +0.7 ps, and on the flow's
extraction +4.9 ps: sign-off's extraction puts the register file's gated
write clock 2.95 ps later and the launch 1.0 ps earlier, and the timers
differ by 0.7 ps more. That is 5.1 ps against the hold margin of 4.4 ps,
which 2.2 derived from its own measured differences. The post-route hold
stages of 3.0 therefore keep a margin of their own, 6.0 ps
(``HOLD_STAGE_MARGIN``). They added four HB1 delay cells at two ends, and
``signoff run --only slack,electrical`` then passed with +4.0 ps of hold at
FF in both modes.

The ``record`` failure is a first run's: the level had no row in
``runs/signoff.csv``. The whole run on the repaired layout with
``--record`` wrote them.

The whole run on the repaired layout::

   figures: bench_full_candidate_cycles=320 bench_cu_cycles=20136 bench_exit_off_cycle_spread=0 synth_cells=42515
            die_area_um2=33198 core_area_um2=31611 cell_area_um2=7628.4 wire_length_um=3.6141e+05 power_mw=66.348
            setup_slack_ns=0.017993 hold_slack_ns=0.004045
   SIGNOFF PASS ame_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It passes against the limits of ``ame_compact`` as locked today, which hold
no outline goal and bound ``bench_cu_cycles`` at 20,207 or less. At RTL
freeze the outline (die 33,198 um2) and ``cu_cycles`` of exactly 20,136 are
to join them. No item stands in ``signoff/pending``.

Figures beside 2.2
------------------

Sign-off figures come from the whole run above, the others from the make
targets named, run on the same layout. 2.2's are those of its release.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 first pass
     - 2.2
     - cause where 3.0 is worse
   * - setup, func, SS / TT / FF
     - +18.0 / +128.9 / +177.2 ps
     - +25.8 / +121.0 / +168.7 ps
     - at SS the level sequencer's window check (``log2_height_q`` to
       ``a_v1x``), whose RTL is unchanged, placed at +8 ps before the tree
       against +26 ps in 2.2, so the repairs had less room
   * - hold, func, SS / TT / FF
     - +14.2 / +8.5 / +4.0 ps
     - +16.2 / +10.4 / +3.6 ps
     - at SS and TT a scan link into the CU loader's header register;
       both far above the limit
   * - mode shift, setup at SS, hold at FF
     - +665.4 / +4.0 ps
     - +678.0 / +2.7 ps
     - setup: another end of the register block's status crossing (the
       status copy, where 2.2's was the configuration request), far above
       the limit
   * - cost loop at SS (``make compact-timing``)
     - +28.0 ps
     - +39.2 ps
     - skew: the best-vector registers are clocked about 10 ps earlier
       against the running-cost registers than in 2.2 (capture 234.2 ps
       against 244.0 ps at ``best_v1y[7]``, launch 284.7 ps in both)
   * - power, sign-off / own (``make compact-power``)
     - 66.35 / 66.16 mW
     - 66.55 / 66.37 mW
     -
   * - ``cu_cycles`` on the workload
     - 20,136
     - 20,207
     - by design (specification, "Why cu_cycles moves")
   * - window-to-cost times (``make window-cost-check``)
     - equal to 2.2's for all six CUs
     - 
     -
   * - mean ``clk`` arrival at the port registers, SS / FF
       (``make compact-arrival``)
     - 252.6 / 162.1 ps (-4.3 / +1.4 against 1.x)
     - 259.9 / 164.1 ps
     - SS is 4.3 ps early of the 5 ps allowed: the routed mean came 8.7 ps
       under the tree target, where 2.2's came 4.4 ps under
   * - timing models against flat timing, func and shift
       (``make compact-model-check``)
     - within 0.73 ps both ways
     - within 0.95 and 1.18 ps
     -
   * - latest clock pin at SS (``check-insertion``)
     - 287.2 ps
     - 287.6 ps
     -
   * - memories ahead of the registers' mean, SS / FF (route stage)
     - 46.8 to 70.2 / 27.0 to 47.7 ps
     - 48 to 73 / 25 to 46 ps
     -
   * - clock skew at the port registers, sign-off
     - 14.4 ps at most
     - 19.1 ps
     -
   * - utilisation placed / routed (``check-floorplan``, ``check-floorplan-final``)
     - 52.19% / 52.63%
     - 52.35% / 52.94%
     -
   * - placed cells / SLVT share (``check-vt``)
     - 48,720 / 12.7%
     - 53,872 / 6.7%
     - SLVT: the repairs of the tightest placed paths (see setup at SS)
       took more SLVT cells, and there are fewer cells in all
   * - pins (``compact-check-pins``)
     - the edges, order, layers and shapes of 1.0
     - the abstract of 1.0
     -
   * - scan shift (``check-scan``)
     - chains 0 to 6 of 1,190 and 1,191 flops, chain 7 of 743
     - chains 0 to 6 of 1,326, chain 7 of 743
     -
   * - four-state reset, RTL and routed (``check-reset-x``)
     - pass
     - pass
     -
   * - gate testbench (``make gate-compact-bench``)
     - 17 runs pass, 2,010 and 2,404 loader accesses waiting on SAD reads
     - 17 runs, 264 and 322 collision cycles
     -
   * - loader tests (``make loader-bench``)
     - 6 runs pass
     - 
     -
   * - macro activity (``macro-activity``)
     - 11 clock pins within 0.5% of the counted accesses; the CU buffer's
       gate pulses in 17.46% of cycles
     - 14.34%
     - seven accesses a word, by design
   * - static IR drop, sign-off / own at the first placement
     - 0.24% / 1.03%
     - 0.20% / 1.40%
     - sign-off: the worst point is now the clock root buffer on the south
       edge (1.71 mV at 111.7, 2.4 um), where 2.2's was at a window bank;
       VDD has 80 pin shapes on M9 against 82
   * - coverage, mutants
     - 98.7% and 97.9%; 93.3% and 85%
     - the same
     - not worse. The five survivors (two of the 30 drawn from all the logic,
       three of the 20 from the control logic) lie in the level sequencer
       and the vertical interpolator, whose RTL is as released, and are the
       ones that the testbench guide explains. Every mutant drawn in the
       CU loader, its FIFO included, was caught (five, in the sign-off lane
       of the CI run of 31a3307 below).
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     -

IR at the first placement
-------------------------

``make compact-ir-memories`` ran the flow's own drop analysis on the placed
layout, with every input at an activity of 0.1 and each memory's estimate
scaled to 1.2 GHz: 166 mW in all, 5.0 W/mm2 over the die against 4.9 W/mm2
for 2.2's 167 mW. The worst drop is 1.03% on VDD and 1.00% on VSS, against
1.40% and 1.29% on 2.2's first placement, because the supply pins on M9 lie
nearer every cell in the smaller die. Every memory's supply pins stay within
0.23% at their scaled power.

CI alone
--------

``bash .ci/run`` from a fresh clone of commit 31a3307, with ``build`` a link to
an empty folder, an empty ``HOME`` and nothing else running on the machine,
passed in about 15 minutes: ``make ci`` took 932 s for 20 steps. The three
lanes start together after the serial steps; the sign-off lane sets the
total.

.. list-table::
   :header-rows: 1

   * - lane
     - steps, seconds
     - lane total
   * - serial, before the lanes
     - ``model-test-ci`` 1, ``cases-check`` 2, ``ci-sources`` 5
     - 8 s
   * - 1.0 flow, 4 threads
     - ``place`` 67, ``check-placed`` 2, ``check-placed-fails`` 6, ``equiv`` 20,
       ``equiv-fails`` 11, ``signoff-early`` 162, ``check-floorplan`` 3,
       ``eco-ci`` 30, ``grade-ci-bench`` 22, ``gate-bench`` 36
     - 359 s
   * - 3.0 flow, 8 threads
     - ``compact-ci`` 225 (through global placement, with the placed-design,
       floorplan and pin checks, equivalence and early sign-off),
       ``loader-bench`` 25, ``gate-compact-bench`` 38, ``window-cost-check`` 33
     - 321 s
   * - sign-off, 4 threads
     - ``signoff-ci`` 351 (1.0: lock, design, bench, coverage, mutants),
       ``lp-ci-bench`` 30 (2.2: lock, design, bench), ``compact-ci-bench`` 543
       (3.0: lock, design, bench, coverage, mutants)
     - 924 s

Fresh clone
-----------

``make signoff`` from a fresh clone of commit 31a3307, with ``build`` a link
to an empty folder, on a machine that held none of the earlier builds, rebuilt
every release and 3.0 from committed files and passed all 18 parts in 84
minutes, with at most 29.5 GiB in use. The summary that it wrote::

   part                 verdict  start  min  note
   build-compact        passed   09:47    4
   checks-compact       passed   09:51   12
   digests              passed   09:47    2
   run-ame              passed   09:16   24  SIGNOFF PASS ame: 31 passed; not applicable: frozen, antenna, levels
   run-ame_eco          passed   09:19   24  SIGNOFF PASS ame_eco: 31 passed; not applicable: antenna, levels, faults
   run-ame_1200         passed   09:40   26  SIGNOFF PASS ame_1200: 31 passed; not applicable: antenna, levels, faults
   run-ame_1200_lp      passed   09:43   27  SIGNOFF PASS ame_1200_lp: 31 passed; not applicable: antenna, levels, faults
   run-ame_compact      passed   10:07   29  SIGNOFF PASS ame_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   wall time: 84 min, from 09:11 to 10:35
   memory in use: peak 29.5 GiB at 09:47, from 168 samples
   signoff: PASS, all 18 parts passed

The eleven build and check parts not shown passed as well. The digests part
found all 88 files of 1.0 to 2.2 equal to their recorded digests, and saw its
comparison fail on a changed DEF. The sign-off run of ``ame_compact`` gave the
same figures as the first full pass above (setup +17.993 ps, hold +4.045 ps,
power 66.348 mW, die 33,198 um2, ``bench_cu_cycles`` 20,136). Its ``record``
check now passes against the rows of ``runs/signoff.csv``, which makes 29
checks passed where the first run with ``--record`` had 28. The own checks of
3.0 passed in the checks part, each failure demonstration included: model
check, arrival, loader tests, gate testbench, window-to-cost and power.

What was not run
----------------

The views of the first pass stay in the build folder and are not committed to
``views/3.0``, because the outline is not yet locked. There are no digests of
3.0 yet, so the fresh clone's layout was compared with the first pass through
its sign-off figures only, not byte by byte.
