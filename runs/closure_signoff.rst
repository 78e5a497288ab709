Whole sign-off of the closure layout
====================================

The layout that the flow of commit fc3cbc0 builds (scan chains stitched along
the clock tree, the 4.4 ps hold margin with delay cells, spare cells and the
ECO stage) was run through the whole sign-off with ``signoff run
signoff/ame.toml --record`` on eight jobs, after ``make gds handoff`` and the
project's own checks. It took about 43 minutes and renewed ``runs/signoff.csv``.

::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed, 1130 s
   PASS  goals        3 of 3 items passed
   figures: ... cell_area_um2=8065.1 wire_length_um=3.5747e+05 power_mw=87.327 period_ns=0.943 setup_slack_ns=0.058745 hold_slack_ns=0.004027 ...
   SIGNOFF PASS ame: 30 passed; not applicable: frozen, antenna, levels, record

``rebuilt`` compared the committed views with those just built, and
``structure`` passed with the 988 spare cells in the netlist and no entry
for them in the configuration. The goals on ``die_area_um2`` and
``bench_full_candidate_cycles`` passed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - layout of commit 223c41e
     - this layout
   * - setup slack, func, SS / TT / FF (ps)
     - +40.9 / +183.1 / +243.5
     - +58.7 / +211.4 / +266.4
   * - hold slack, func, SS / TT / FF (ps)
     - +29.4 / +19.5 / +12.4
     - +19.5 / +10.7 / +4.0
   * - setup slack, shift, SS (ps)
     - +788.6
     - +762.1
   * - placed cells (sign-off's count, taps included)
     - 54,925
     - 50,813
   * - standard-cell area (um2)
     - 8,352
     - 8,065
   * - utilisation
     - 53.3%
     - 52.4%
   * - wire length (um)
     - 353,099
     - 357,470
   * - clock latency, skew, port skew (ps)
     - 256.2, 19.8, 8.4
     - 257.0, 22.9, 8.7
   * - power at TT, of which SRAMs (mW)
     - 87.4, 66.7
     - 87.3, 66.7
   * - static IR drop
     - 0.34%
     - 0.34%

The hold margin held: the flow read +4.7 ps at FF after the ECO stage, and
sign-off +4.0 ps. The own checks passed on the same layout: scan shift through
all eight chains, the four-state reset run on the RTL and on the routed
netlist, insertion (latest 288.1 ps against 350 ps, 76 unused spare flops left
out) and the SLVT share (9.0%).

The triage of this layout, with its three worst setup paths, is in the record
of the hold repair.
