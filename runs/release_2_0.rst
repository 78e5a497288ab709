Release 2.0
===========

Release 2.0 of Awka-AME is commit 23ccbaf. It is the 1.2 GHz grade: the
function of release 1.1 (commit e70a02a) hardened again at 833 ps in the
outline and on the pins of 1.0 (commit 2142a21), with no RTL change (records
"Release 2.0 trial at 833 ps" and "Release 2.0 layout"). Of the later
commits, 00b9f46 runs the scan check's failure demonstration on the grade's
netlist as well, and 23e0bfa reads the released pins in the grade's
floorplan line by line, in 4 s in place of 5.5 minutes. On the release build
its floorplan DEF came out byte-equal, so no later stage ran again and the
GDS stayed byte-equal. The others change only documents and records.

A fresh clone of that commit, beside the locked limits, was built and signed
off with two commands at eight and six threads. The second ran beside the
sign-off phase of the first, once its builds had ended:

::

   make signoff
   signoff run signoff/ame_1200.toml --release --out build/signoff/ame_1200_release -j 6

``make signoff`` removed the three builds, ran the 1.0 flow from synthesis to
GDS with the pictures, built the 1.0 views and ran the own checks and the
equivalence proof on it, built release 1.1 with ``make eco-all``, compared
every rebuilt file of 1.0 and 1.1 with the recorded digests and showed the
comparison failing on a changed DEF, built the grade with ``make grade-all``
(the layout, IR with the memory check, pictures, views, own checks and
equivalence proof), and then ran the whole sign-off of ``ame``, ``ame_eco``
and ``ame_1200``. It took 163 minutes: 8 to the 1.0 GDS, 8 more to the
1.1 GDS, 19 more to the grade's GDS, 8 more to the grade's checks and proof,
then 44 for the sign-off of ``ame`` (beside the release run), 35 for that of
``ame_eco`` and 41 for that of ``ame_1200``.

The 1.0 and 1.1 digests were recorded from a build of the 1.1 release on
another machine before the flow was touched; this build, on a machine of its
own, reproduced all 33 files byte for byte.

Digests
-------

::

   digests: PASS, all 33 files of 1.0 and 1.1 equal their recorded digests
   digests: FAIL, 1 of 33 files differ
   digests: FAIL, 1.0 ame/final.def differs from the recorded digest
   release-digests-fails: PASS, the comparison failed on the changed DEF

The grade's views rebuilt from the clone equal the committed ones in
``views/2.0`` (``rebuilt`` below), and its sign-off figures equal those that
the record "Release 2.0 layout" gives.

make signoff, release 1.0
-------------------------

::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 665 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_full_candidate_cycles=320 bench_cu_cycles=20207 synth_cells=44939 die_area_um2=34169 core_area_um2=32559 cell_area_um2=8065.1 wire_length_um=3.5747e+05 power_mw=87.327 period_ns=0.943 setup_slack_ns=0.058745 hold_slack_ns=0.004027 timed_endpoints=42308 exceptions=18 excepted_endpoints=1740 max_delays_ns=5.943
   SIGNOFF PASS ame: 31 passed; not applicable: frozen, antenna, levels

make signoff, release 1.1
-------------------------

::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  slack        36 of 36 items passed, 357 s
   PASS  frozen       18 of 18 items passed, 447 s
   PASS  coverage     3 of 3 items passed, 592 s
   PASS  mutants      2 of 2 items passed, 2056 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ame_eco: 31 passed; not applicable: antenna, levels, faults

The sign-off of 1.1 now runs the early exit off bench as an extra bench, in
coverage and mutants: 98.7% of lines and 97.9% of branches, 27 of 30 mutants
and 17 of 20 in control logic, as before.

make signoff, release 2.0
-------------------------

::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 420 s
   PASS  coverage     3 of 3 items passed, 426 s
   PASS  slack        36 of 36 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 2459 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_full_candidate_cycles=320 bench_cu_cycles=20207 bench_exit_off_cycle_spread=0 bench_exit_on_cycle_spread=10484 synth_cells=45847 die_area_um2=34169 core_area_um2=32559 cell_area_um2=8128.9 wire_length_um=3.6665e+05 power_mw=99.176 period_ns=0.833 setup_slack_ns=0.023913 hold_slack_ns=0.003792 timed_endpoints=42320 exceptions=18 excepted_endpoints=1744 max_delays_ns=5.833
   SIGNOFF PASS ame_1200: 31 passed; not applicable: antenna, levels, faults

Every figure equals that recorded in ``runs/signoff.csv`` by the run with
``--record`` of the record "Release 2.0 layout".

Release run of 2.0
------------------

::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 508 s
   PASS  slack        36 of 36 items passed, 720 s
   PASS  coverage     3 of 3 items passed, 833 s
   PASS  mutants      2 of 2 items passed, 2971 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_full_candidate_cycles=320 bench_cu_cycles=20207 bench_exit_off_cycle_spread=0 bench_exit_on_cycle_spread=10484 synth_cells=45847 die_area_um2=34169 core_area_um2=32559 cell_area_um2=8128.9 wire_length_um=3.6665e+05 power_mw=99.176 period_ns=0.833 setup_slack_ns=0.023913 hold_slack_ns=0.003792 timed_endpoints=42320 exceptions=18 excepted_endpoints=1744 max_delays_ns=5.833
   SIGNOFF PASS ame_1200: 31 passed; not applicable: antenna, levels, faults

The release run took 53 minutes beside the sign-off of ``ame`` and the start
of that of ``ame_eco``.

Figures of 2.0
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 at 833 ps
     - 1.1 at 943 ps
   * - setup, func, SS / TT / FF (ps)
     - +23.9 / +123.5 / +166.4
     - +58.7 / +211.8 / +266.4
   * - hold at FF, func and shift (ps)
     - +3.8, +3.8
     - +4.0, +4.0
   * - cost loop at SS (ps)
     - +62.3
     - +109.3
   * - latest clock pin at SS (ps)
     - 319.4
     - 285.6
   * - SLVT share
     - 12.2%
     - 9.0%
   * - placed cells, utilisation
     - 51,899, 52.6%
     - 50,813, 52.4%
   * - IR drop, power at TT
     - 0.38%, 99.2 mW
     - 0.34%, 87.3 mW
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
