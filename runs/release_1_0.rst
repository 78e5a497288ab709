Release 1.0
===========

Release 1.0 of Awka-AME is commit 2142a21. A fresh clone of that commit,
beside the locked limits, was built and signed off with three commands, in
this order, at eight threads:

::

   make signoff
   signoff run signoff/ame.toml --release --out build/signoff/release -j 8
   make handoff

``make signoff`` removed the build, ran the flow from synthesis to GDS with
the ECO stage and the pictures, built the hand-off views, ran the project's
own checks and then the whole sign-off. It took 44 minutes, nine of them to
the views and checks.

make signoff
------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        36 of 36 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_full_candidate_cycles=320 bench_cu_cycles=20207 synth_cells=44939 die_area_um2=34169 core_area_um2=32559 cell_area_um2=8065.1 wire_length_um=3.5747e+05 power_mw=87.327 period_ns=0.943 setup_slack_ns=0.058745 hold_slack_ns=0.004027 timed_endpoints=42308 exceptions=18 excepted_endpoints=1740 max_delays_ns=5.943
   SIGNOFF PASS ame: 31 passed; not applicable: frozen, antenna, levels

The clone rebuilt the same layout as the closure run: the views were
byte-equal to the committed ones (``rebuilt``), and every recorded figure
agreed with ``runs/signoff.csv``. The own checks before it passed, and the
placed netlist was proved equal to the RTL (``make equiv``):

::

   check: no unconstrained endpoint
   check-scan: PASS in 2 s, log in build/checks/scan.log
   check-reset-x: PASS in 1 s, log in build/checks/reset_x.log
   check-reset-x-routed: PASS in 1 s, log in build/checks/reset_x_routed.log
   insertion: PASS, 10037 clock pins, latest 288.1 ps, limit 350 ps, 76 unused spare flops left out
   check-vt: PASS, SLVT 9.0% of 50,813 cells, limit 35%

signoff --release
-----------------

The release run took 40 minutes on the same build. It holds the release
bars, under which nothing may stand open:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  faults       1 of 1 items passed, 96 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_full_candidate_cycles=320 bench_cu_cycles=20207 synth_cells=44939 die_area_um2=34169 core_area_um2=32559 cell_area_um2=8065.1 wire_length_um=3.5747e+05 power_mw=87.327 period_ns=0.943 setup_slack_ns=0.058745 hold_slack_ns=0.004027 timed_endpoints=42308 exceptions=18 excepted_endpoints=1740 max_delays_ns=5.943
   SIGNOFF PASS ame: 31 passed; not applicable: frozen, antenna, levels

No check failed, and ``frozen``, ``antenna`` and ``levels`` had nothing to
judge: the configuration freezes nothing, the kit states no antenna rules,
and the block holds no hardened block.

make handoff
------------

``make signoff`` had already built the views, so ``make handoff`` found
every step up to date, exited 0 in 8 s, and left
``build/ame/handoff`` holding the GDS, LEF, netlist, SPEF, both Liberty
models and block SDCs, and the timing reports of both modes. The LEF and the
Liberty models were byte-equal to the committed ones in ``views/``, and the
model check read:

::

   compare: SS worst difference -1.22 ps (reg_ack setup)
   compare: FF worst difference -1.57 ps (reg_rdata[24] setup)
   compare: PASS, every held port within 5 ps of the flat timing

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - setup slack, func, SS / TT / FF
     - +58.7 / +211.4 / +266.4 ps
   * - hold slack, func, SS / TT / FF
     - +19.5 / +10.7 / +4.0 ps
   * - setup slack, shift, SS
     - +762.1 ps
   * - clock insertion at SS, latest
     - 288.1 ps
   * - placed cells (sign-off's count, taps included)
     - 50,813, of which 988 spare cells
   * - hold cells
     - 359
   * - utilisation
     - 52.4%
   * - die
     - 225.18 x 151.74 um (34,169 um2)
   * - power at TT, of which SRAMs (estimates)
     - 87.3 mW, 66.7 mW
   * - static IR drop (estimate)
     - 0.34%
   * - full-level candidate
     - 320 cycles
   * - coverage, mutants
     - 98.7% lines, 97.9% branches; 27 of 30, 17 of 20
   * - timing models against the flat port timing
     - within 1.6 ps at SS and FF

Not checked
-----------

The release carries the open items that the README lists. The SRAM timing,
power and IR figures are estimates, since the SRAMs have typical-only views
and no characterised power.
