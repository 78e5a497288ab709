Release 2.0 layout
==================

The 833 ps grade was taken from synthesis to GDS by ``make grade-all`` with
the settings of the second trial run (record "Release 2.0 trial at 833 ps").
Two faults showed on the way, each with its cause and fix below, and the
layout was built again from the floorplan after each. The whole flow takes
about 5 minutes on 8 threads.

Hold in scan shift at FF
------------------------

The first routed layout passed the flow's own checks (setup +15.0 ps at SS,
hold +3.8 ps at FF, 0 router violations), but the sign-off timing
(``--only slack,electrical``) failed one endpoint:

::

   fail hold/shift/FF: -0.001837 ns (at least 0), scan_in[4] to u_cu_loader.write_data[90]$_DFFE_PP_/SI

The flow timed the same path with +5.03 ps. The difference lay in the port's
reference: the flow loads SS and FF in one session, and the mean-arrival
reference of the port budgets is then the register that suits both corners,
whose FF arrival was 173.5 ps. Sign-off times FF alone and takes the register
nearest the FF mean, at 168.9 ps. The post-route stage of 1.0 also times the
layout constraints only, so shift mode had no repair after detailed routing.

The grade now repairs hold after detailed routing at FF alone, first under the
shift constraints and then under the functional ones, with the post-route
script of 1.0 (``GRADE_HOLD_STAGES``), before the post-route stage of 1.0
runs at both corners. On that layout the shift stage read -2.9 ps before
repair, within 1.1 ps of sign-off, and added six delay cells:

::

   hold_shift_before: fast setup 754.4 tns 0.0, hold -2.9 tns -4.4 ps
   hold_shift: 6 cells added (5 HB1xp67_ASAP7_75t_L, 1 HB2xp67_ASAP7_75t_L), 0 resized, 0 moved, 0 removed
   hold_shift: 8 of 8 endpoints fixed, 0 below their margins after

Sign-off then passed slack with +23.9 ps of setup and +3.8 ps of hold.

Scan pins
---------

The review of the grade found that all 16 scan pins stood elsewhere than in
1.0 (``scan_in[0]`` at x 12.108 um against 43.404 um), because the grade took
its pins from the 1.0 floorplan and its stitch then placed the scan pins
under its own chain ends, as the 1.0 stitch does. The grade now takes every
pin from the committed 1.0 abstract, and the stitch and restitch leave the
scan pins in place (``SCAN_PINS_FIXED``). The restitch then stopped on chain
5, whose output gate placement repair had remapped under a new name
(``remap5040``), so it now finds the gate behind the ``scan_out`` buffers.
``make check-pins`` compares every signal pin of the placed and routed layout
with the abstract, and passes on all 423.

The layout
----------

::

   Note: [FLOW-040] 45856 cells, 10029 of them registers, area 15474.3; the clock of 833 ps is
         missed by 15 ps, by an estimate of the layout
   place: 50584 cells, 10106 flops, 7.6% SLVT
   cts: clk balanced to 293.4 ps at SS with 80 delay buffers
   groute: slow setup 20.0 tns 0.0, hold 23.8 tns 0.0, fast setup 175.1 tns 0.0, hold 4.5 tns 0.0 ps
   groute: 51694 cells, 12.2% SLVT, 52.6% utilisation
   route: slow setup 23.2 tns 0.0, hold 21.0 tns 0.0, fast setup 169.7 tns 0.0, hold 4.5 tns 0.0 ps
   hold_shift: 0 setup and 0 hold endpoints below their margins (0 and 4.4 ps)
   hold_func: 0 setup and 0 hold endpoints below their margins (0 and 4.4 ps)
   eco: nothing misses, so nothing was changed and the outputs are the layout as read

Global routing had no overflow (475,076 um), and detailed routing ended with 0
violations. With the scan pins fixed, the chains start and end further from
their pins, and no hold stage found an endpoint under its margin.

.. list-table:: The grade's flow figures beside 1.0's
   :header-rows: 1

   * - figure
     - 1.0 at 943 ps
     - 2.0 at 833 ps
   * - synthesis cells
     - 44,948
     - 45,856
   * - setup at SS at global route, after detailed route (ps)
     - +10.7, +27.0
     - +20.0, +23.2
   * - hold at FF after detailed route (ps)
     - +3.9
     - +4.5
   * - cells, SLVT, utilisation at route
     - 50,608, 9.0%, 52.4%
     - 51,694, 12.2%, 52.6%
   * - mean ``clk`` insertion at SS (ps)
     - 263.5
     - 288.7
   * - latest clock pin at SS (ps)
     - 288.1
     - 319.4
   * - IR drop at placement, VDD and VSS, project's own run at TT
     - 1.06%, 2.10%
     - 1.31%, 1.37%

The project's own IR run on the first placed layout of the grade used the
memory power scaled to 1.2 GHz (9.03 mW for a 256x128 macro with its Liberty
power, 8.30 mW for a 64x64 register file) and an input activity of 0.1. The
worst drop at a memory's supply pins was 0.311% (``u_win_bank3``), and in the
logic 1.49% on VDD and 1.39% on VSS on that first placement (``make
grade-ir-memories``).

The clock tree balances every branch to the latest one, which came out 26 ps
later at SS than in 1.0 with the same settings (293.4 against 267.5 ps). A
probe of the tree step on a copy of the placed grade, with a line added to
print each leaf's mean arrival before balancing, gave the latest leaves in
the north-east, ``clk_trunk_1_14`` at 338.5 ps and ``clk_trunk_1_15`` at
321.9 ps, whose flops (mostly the reference loader's) stand between the half
and quarter banks, against 254 to 268 ps for the leaves in the south. Insertion stays under the
350 ps cap, but the port registers are clocked later than in 1.0 (integration
notes, section "Release 2.0"), and no setting of the tree was tried to move it
back.

The placement by unit (``runs/placement_units_2_0.png``, written by ``make
grade-record-pictures`` from the placed layout) keeps the order of 1.0: the
CU loader under the CU buffer, the reference loader under the half banks, the
level sequencer beside the rotation-zoom unit, and the filters, SAD and cost
unit in the middle. The SAD and cost unit lies west of the vertical filter,
not compact behind it as the plan suggested as a lever, and the cost loop
still has +62.3 ps at SS (``make grade-timing``), so no placement lever was
taken.

Paths by class on the routed grade, from ``make grade-timing`` with the
extracted parasitics of the hand-off build, in ps:

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS, func
     - hold at FF, func
   * - whole layout
     - +23.79
     - +3.81
   * - cost loop (running cost and best registers)
     - +62.30
     - +9.31
   * - SRAM reads
     - +545.28
     - +114.70
   * - clock-gate enables
     - +44.70 (``u_ref_loader.u_beat_gate``)
     - +93.36
   * - ``ref_`` inputs, outputs
     - +36.93, +66.60
     - +23.26, +56.52
   * - ``cu_`` inputs, outputs
     - +98.40, +147.87
     - +13.20, +63.21
   * - ``res_`` inputs, outputs
     - +92.85, +105.29
     - +31.78, +30.78
   * - register port inputs, outputs
     - +1942.02, +2275.89
     - +10.35, +38.16

Whole sign-off
--------------

``signoff run signoff/ame_1200.toml --record`` on this layout, in 36 minutes
on 8 threads:

::

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ame_1200: 30 passed; not applicable: antenna, levels, faults, record

Setup at SS was +23.9 ps, hold at FF +3.8 ps in both modes, 0 DRC and router
violations, LVS clean, 51,899 placed cells, 52.6% utilisation, 99.2 mW at TT
(75.3 mW in the memories) and 0.38% of IR drop. Coverage was 98.7% of lines
and 97.9% of branches, and 27 of 30 mutants and 17 of 20 in control logic
were caught, on the RTL of 1.1.
