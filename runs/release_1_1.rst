Release 1.1
===========

Release 1.1 of Awka-AME is commit e70a02a. It is the metal-only ECO of
release 1.0 (commit 2142a21) that adds ``early_exit_off``, bit 14 of
``SEARCH``, and reads 0x414D4502 in ``ID`` (record "Release 1.1 ECO on the
spare cells"). Later commits change only documents and records.

A fresh clone of that commit, beside the locked limits, was built and signed
off with two commands, in this order, at eight threads:

::

   make signoff
   signoff run signoff/ame_eco.toml --release --out build/signoff/release_eco -j 8

``make signoff`` removed both builds, ran the 1.0 flow from synthesis to GDS
with the post-route ECO stage and the pictures, built the 1.0 views and ran
the own checks and the equivalence proof on it, then built release 1.1 with
``make eco-all``: the patched copy and cases, the patched synthesis, the ECO
layout, its views, its own checks and its equivalence proof. It then ran the
whole sign-off of ``ame`` and of ``ame_eco``. It took 89 minutes: 7 to the
1.0 GDS, 11 more to everything of 1.1, 33 for the sign-off of ``ame`` and
41 for that of ``ame_eco``.

make signoff, release 1.0
-------------------------

::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        36 of 36 items passed, 525 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_full_candidate_cycles=320 bench_cu_cycles=20207 synth_cells=44939 die_area_um2=34169 core_area_um2=32559 cell_area_um2=8065.1 wire_length_um=3.5747e+05 power_mw=87.327 period_ns=0.943 setup_slack_ns=0.058745 hold_slack_ns=0.004027 timed_endpoints=42308 exceptions=18 excepted_endpoints=1740 max_delays_ns=5.943
   SIGNOFF PASS ame: 31 passed; not applicable: frozen, antenna, levels

The clone rebuilt the 1.0 layout of release 1.0: the views were byte-equal
to the committed ones and every recorded figure agreed with
``runs/signoff.csv``.

make signoff, release 1.1
-------------------------

::

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        36 of 36 items passed, 358 s
   PASS  frozen       18 of 18 items passed, 434 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_full_candidate_cycles=320 bench_cu_cycles=20207 bench_exit_off_cycle_spread=0 bench_exit_on_cycle_spread=10484 synth_cells=45074 die_area_um2=34169 core_area_um2=32559 cell_area_um2=8065.1 wire_length_um=3.5842e+05 power_mw=87.329 period_ns=0.943 setup_slack_ns=0.058727 hold_slack_ns=0.004032 timed_endpoints=42314 exceptions=18 excepted_endpoints=1742 max_delays_ns=5.943
   SIGNOFF PASS ame_eco: 31 passed; not applicable: antenna, levels, faults

The own checks of both releases passed before the sign-off, and both routed
netlists were proved equal to their RTL:

::

   equiv: the placed netlist equals the RTL
   check-scan: PASS in 3 s, log in build/checks/scan.log
   check-reset-x-routed: PASS in 2 s, log in build/checks/reset_x_routed.log
   insertion: PASS, 10037 clock pins, latest 288.1 ps, limit 350 ps, 76 unused spare flops left out
   check-vt: PASS, SLVT 9.0% of 50,813 cells, limit 35%
   check-scan: PASS in 3 s, log in build/eco/checks/scan.log
   check-reset-x-routed: PASS in 2 s, log in build/eco/checks/reset_x_routed.log
   insertion: PASS, 10040 clock pins, latest 285.6 ps, limit 350 ps, 73 unused spare flops left out
   check-vt: PASS, SLVT 9.0% of 50,813 cells, limit 35%
   equiv: build/eco/final.v equals the RTL

The ECO rebuilt from the clone is the one recorded: the same 32 spares and
68 nets, 358,876.3 um of signal wire, and the 1.1 views byte-equal to
``views/1.1``.

signoff --release
-----------------

The release run took 40 minutes on the same build. It holds the release bars,
under which nothing may stand open:

::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  frozen       18 of 18 items passed, 454 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_full_candidate_cycles=320 bench_cu_cycles=20207 bench_exit_off_cycle_spread=0 bench_exit_on_cycle_spread=10484 synth_cells=45074 die_area_um2=34169 core_area_um2=32559 cell_area_um2=8065.1 wire_length_um=3.5842e+05 power_mw=87.329 period_ns=0.943 setup_slack_ns=0.058727 hold_slack_ns=0.004032 timed_endpoints=42314 exceptions=18 excepted_endpoints=1742 max_delays_ns=5.943
   SIGNOFF PASS ame_eco: 31 passed; not applicable: antenna, levels, faults

The release run of ``ame`` was not repeated for 1.1. The 1.0 layout that the
clone rebuilt is that of release 1.0, whose release run (record "Release
1.0") stands.

Figures
-------

================================================  ==================  ==================
figure                                            1.0                 1.1
================================================  ==================  ==================
setup slack, func, SS (ps)                        +58.7               +58.7
hold slack, func, FF (ps)                         +4.0                +4.0
setup slack, shift, SS (ps)                       +762.1              +762.3
wire (um, sign-off)                               357,470             358,423
power, workload at TT (mW)                        87.3                87.3
cells added, moved, removed, resized              none                0, 0, 0, 0
exit_off_cycle_spread, exit_on (cycles)           none                0, 10,484
chain 0, chains 1 to 6, chain 7 (stages)          1,325, 1,326, 741   1,326, 1,326, 743
================================================  ==================  ==================
