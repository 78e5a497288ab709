Release 1.1 ECO on the spare cells
==================================

Release 1.1 adds ``early_exit_off`` (bit 14 of ``SEARCH``) and reads
0x414D4502 in ``ID``. It was made as a metal-only ECO of the 1.0 routed
database that ``make`` rebuilds, with ``make eco-all``:

- ``eco/edit.tcl`` finds the released logic by query from named registers,
  takes the nearest free spare of each kind, wires the change, and writes the
  edited database and DEF with the changed nets unrouted.
- ``eco/route.tcl`` reads that DEF in a scratch session, holds every other
  routed net as special wiring shape by shape, and routes the changed nets on
  M2 to M5.
- ``eco/splice_def.py`` copies their wires into the edited DEF, and
  ``eco/finish.tcl`` writes the database and netlist of ``build/eco``.

The edit, route, splice and finish take about two minutes at eight threads.
The figures below are from the layout of commit 139485a, with timing on the
parasitics that ``make eco-handoff`` extracts as sign-off does (``make
eco-timing``), and from the sign-off run at the end.

The change
----------

The patched RTL (``eco/rtl.patch``) was synthesised as the reference, and the
netlist change was written by hand in the spare kinds:

- The register-side bit takes ``reg_wdata[14]`` when ``SEARCH`` is written and
  0 in reset, through an AOI22 hold multiplexer, on the write gate's leaf.
- The committed copy takes the register-side bit on a load of the live
  registers and 0 on a load of the defaults, on a plain ``reg_clk`` leaf.
- The snapshot bit takes the committed copy behind the snapshot gate and 0 in
  core reset.
- The candidate-first input of the abandon decision's OA211 becomes
  ``!cost_cand_first & (cost_last | !early_exit_off)``, from an OAI22 and an
  inverter, so that the term joins the decision on its early side. The
  running cost, the add and compare, ``complete`` and the best register's
  enable are not touched.
- ``reg_rdata[14]`` gains the read of the bit from an OAI22. ``reg_rdata[0]``
  loses and ``reg_rdata[1]`` gains the ``ID`` term. The ``ID`` term is rebuilt
  from the address and read terms, because the released net reaches M6.
- Each new flop is a scan stage ``D = scan_en ? previous : function`` from
  three NAND2 and an inverter, which inverts as every SDFH stage does. The
  two register-side flops join chain 7 and the snapshot bit chain 0.

The netlist was proved equal to the patched RTL in functional mode (``make
eco-equiv``, 40 s), and the ECO's sign-off compares it with the resynthesised
patch too.

Spares and wires
----------------

32 of the 988 spares were used, from eight groups:

======  =====  ============================================================
kind    used   groups (place of the group, um)
======  =====  ============================================================
DFFHQN  3      02 (63, 14), 03 (88, 15), 67 (58, 31)
NAND2   11     02, 03, 04 (112, 14), 10 (39, 39), 11 (63, 39), 12 (88, 38), 67
NOR2    6      02, 03, 67, 68 (79, 37)
INV     8      02, 03, 67
AOI22   2      02, 03
OAI22   2      03, 67
======  =====  ============================================================

``build/eco/edit.spares.rpt`` names each spare with its place and its
distance from the logic it joins (0.5 to 36 um). 68 nets changed: 32 new ones
and 36 that gained or lost pins, including the three clock leaves that take
the new flops and eight spare tie nets.

The patch's layers were chosen before routing as M2 to M5. Pins are reached
through V1 from M1, so M1 changes only in the via landings. Every other layer
is frozen, and the ECO's sign-off compares V5 to M9 and the base layers with
the 1.0 layout. The masks that change are M1 to M5 and V1 to V4, nine in all.

=======  ============  ====
layer    wire (um)     vias up from it
=======  ============  ====
M1       0             616
M2       266           811
M3       391           353
M4       581           158
M5       268           0
=======  ============  ====

The router finished with no violation after five passes. The design's signal
wire grew from 357,923.2 to 358,876.3 um: the changed nets held 555.1 um
before and 1,494 um after.

Before and after
----------------

======================================  ============  ============
figure                                  1.0           1.1
======================================  ============  ============
cells, with taps                        50,813        50,813
free spare cells                        988           956
signal wire (um)                        357,923.2     358,876.3
setup, func, SS (ps)                    +58.50        +58.49
setup, func, FF (ps)                    +266.40       +266.37
hold, func, SS (ps)                     +19.47        +19.47
hold, func, FF (ps)                     +3.30         +3.22
setup, shift, SS (ps)                   +762.37       +762.54
setup, shift, FF (ps)                   +851.09       +851.17
hold, shift, SS (ps)                    +19.47        +19.47
hold, shift, FF (ps)                    +3.30         +3.22
cost loop setup, func, SS (ps)          +109.45       +109.34
cost loop setup, func, FF (ps)          +447.02       +446.99
abandon registers setup, func, SS (ps)  +194.86       +194.77
slew, capacitance, fanout violators     0             0
exit_off_cycle_spread (cycles)          none          0
exit_on_cycle_spread (cycles)           none          10,484
======================================  ============  ============

The worst hold at FF in both modes is the port path from ``reg_we`` into
``commit_pending``. The cost loop is the one-cycle path into ``running`` and
the best register of ``ame_sad_cost``; its slack moved by 0.11 ps, from the
re-routed load of the candidate-first flag.

Clock arrival at SS of the new flops beside the flops whose leaves they share,
against the limit of 350 ps (``make eco-checks`` found the latest of all
10,040 clock pins at 285.6 ps):

================  ===========================  ==========  =====================
new flop          leaf                         1.1 (ps)    flop it extends (ps)
================  ===========================  ==========  =====================
register-side     ``clknet_leaf_14__010923_``  157.1       156.7 (155.2 in 1.0)
committed copy    ``clknet_leaf_10_reg_clk_``  163.4       162.4 (157.7 in 1.0)
snapshot          ``clknet_leaf_8__010930_``   274.5       274.1 (272.5 in 1.0)
================  ===========================  ==========  =====================

Sign-off
--------

The whole run of ``signoff/ame_eco.toml`` with ``--record`` on this layout
(commit 139485a, 43 minutes at eight threads) passed every check and wrote
the ``ame_eco`` rows of ``runs/signoff.csv``:

::

   PASS  frozen       18 of 18 items passed, 397 s
   PASS  equiv        6 of 6 items passed, 429 s
   PASS  drc          3 of 3 items passed, 2028 s
   PASS  goals        8 of 8 items passed, 0 s
   slack | hold/func/FF | 0.004032 ns (at least 0), u_datapath.u_row_align.align_index[1]$_DFF_P_/QN to u_datapath.u_interp_h.hor_index[1]$_DFF_P_/D
   slack | setup/func/SS | 0.058727 ns (at least 0), u_level_seq.log2_width_q[1]$_DFFE_PP_/QN to u_level_seq.a_v1y[15]$_DFFE_PP_/D
   clocks | slew/func/TT | 28.129 ps (at most 60), spare_03_flop0/CLK; 0 of 10029 pins over
   figures: bench_full_candidate_cycles=320 bench_cu_cycles=20207 bench_exit_off_cycle_spread=0 bench_exit_on_cycle_spread=10484 synth_cells=45074 die_area_um2=34169 core_area_um2=32559 cell_area_um2=8065.1 wire_length_um=3.5842e+05 power_mw=87.329 period_ns=0.943 setup_slack_ns=0.058727 hold_slack_ns=0.004032 timed_endpoints=42314 exceptions=18 excepted_endpoints=1742 max_delays_ns=5.943
   SIGNOFF PASS ame_eco: 30 passed; not applicable: antenna, levels, faults, record

Sign-off reads hold at FF +4.03 ps in both modes, as for 1.0, on the same
register-to-register path. The project's report above reads +3.22 ps at FF on
the input path from ``reg_we`` (+3.30 ps in 1.0), which sign-off holds to its
own port budget and does not list as its worst. The committed copy's flop,
21.8 um from its leaf's other sinks, has the worst clock slew of the layout
at TT, 28.1 ps against the limit of 60 ps.

What failed on the way
----------------------

- The first route took the wires off whole nets on M2 to M4, and seven of the
  touched nets reached M5 to M7. The frozen check failed on V4 to M7 (the
  signal net of ``reg_wdata[14]`` alone has no other source, and runs on M5).
  The patch's layers became M2 to M5, the edit now fails on any changed net
  above M5, and the ``ID`` term, the register reset and the core run term were
  taken from nets below M6.
- The committed copy's flop first joined the ``reg_clk`` leaf that also clocks
  the commit flags. The new pin and wire delayed that leaf by 1.5 ps, and hold
  at FF from ``reg_we`` fell from +3.30 to +1.66 ps. The edit now takes the
  nearest flop of the register whose leaf has 10 ps of hold at FF in mode
  ``func``; the committed flop moved to another leaf and hold read +3.22 ps.
- The 1.0 chain record lists flops of the ``clk`` chains under other chain
  numbers, so inserting the snapshot stage by the record gave wrong lengths,
  and the scan shift simulation failed on chains 0 and 2. The 1.1 record is now
  traced from each scan input through the routed netlist.
- The first abstract differed from 1.0's in the order of the supply pins,
  because the 1.1 database is read from DEF. The spliced DEF now lists them
  last, and the two LEFs are byte-equal.

What went unchecked
-------------------

- Hold on the new scan links with spare cells alone needed no buffer: every
  new link reads at least +18.7 ps at FF.
- The scan shift simulation runs without delays. Capture cycles and fault
  coverage of the new stages are not checked.
- The rerouted clock leaves were timed, not re-balanced.
