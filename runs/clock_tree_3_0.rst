Release 3.0 clock tree
======================

The tree of 3.0 is the tree of 2.2 built on the 3.0 placement: the memories'
early branch, the north-east trunk node, the leaves by region and a gate
for each register group. Two things are new. The node's box comes from a
query of the placement (``CTS_TRUNK_NODE_QUERY``), and the branches are
balanced to at least an explicit target (``CTS_BALANCE_TARGET = clk 261.3``),
chosen from 2.2's relation between its tree target and its routed port
register mean (4.4 ps under the target at SS).

The node query on the 3.0 placement::

   cts: node north_east box 125.510 59.392 219.780 147.420 um, east of u_win_bank2.u_macro and above the memory row
   cts: clk node clk_north_east at 158.2 128.0 um, the centre of 1171 registers, feeds clk_trunk_1_15,
        u_ref_loader.u_quarter_decimator.u_line_gate.u_cell, u_ref_loader.u_low_half_gate.u_cell,
        u_ref_loader.u_half_decimator.u_line_gate.u_cell, u_ref_loader.u_beat_gate.u_cell,
        u_datapath.u_window_fetch.u_quarter_gate.u_cell, u_datapath.u_window_fetch.u_half_gate.u_cell

It holds the same leaf and six gates as 2.2's box in microns. Balancing::

   cts: clk latest branch clk_trunk_1_15 at 260.2 ps at SS before balancing
   cts: clk latest branch u_ref_loader.u_half_decimator.u_line_gate.u_cell at 258.3 ps at SS before balancing
   cts: clk target 261.3 ps at SS, set by the settings, 1.1 ps after the latest branch clk_trunk_1_15
   cts: clk balanced to 261.3 ps at SS with 56 delay buffers

The target is set by the settings, not by a branch's overshoot: the latest
branch stands 1.1 ps earlier. In 2.2 the gate tap of ``u_cu_loader.u_beat_gate``
overshot by 16 ps and set the target.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 tree stage
     - 3.0 routed
     - 2.2 routed
   * - every ``clk`` register's mean, SS / FF
     - 257.5 / 165.1 ps
     - 254.4 / 163.0 ps
     - 260.8 / 164.3 ps
   * - port registers' mean, SS / FF (``make compact-arrival``)
     -
     - 252.6 / 162.1 ps
     - 259.9 / 164.1 ps
   * - against 1.x's 256.9 / 160.7 ps, limit 5 ps
     -
     - -4.3 / +1.4 ps, pass
     - +3.0 / +3.4 ps
   * - insertion at SS, every register, latest late
     - 245.4 to 268.0 ps, 286.6 ps
     - 239.5 to 268.7 ps, 287.5 ps
     - 287.6 ps (the gates included)
   * - memories ahead of the registers' mean, SS
     - 40.1 to 62.8 ps
     - 46.8 to 70.2 ps
     - 47.8 to 72.1 ps
   * - memories ahead of the registers' mean, FF
     - 21.7 to 42.0 ps
     - 27.0 to 47.7 ps
     - 24.1 to 45.6 ps
   * - delay buffers of the balance
     - 56 and 8
     -
     - 83

The routed port-register mean came out 8.7 ps under the target at SS, where
2.2's came out 4.4 ps under. The routed wires are shorter than the tree
stage's estimate took them (the registers' mean fell 3.1 ps from the tree to
the route at SS and 2.1 ps at FF), and the port registers lie 1.8 ps earlier
than the mean of all registers. Both corners meet the target. The SS figure
uses 4.3 of its 5 ps, so a target about 2 ps higher would centre the two
corners (SS about -2.5, FF about +2.7 ps); it was left for the closure pass,
since the first pass meets both.

Not run at the tree stage: the FF branch split of ``make lp-clock-split``,
which serves 2.1 and 2.2 only.

Trial on the 2.2 netlist
------------------------

The flow trial on the 2.2 netlist in a core of 215.46 x 143.64 um, filled to
55%, built a tree whose gates came late: the vertical filter's lane gate set
the balance at 296.2 ps, 34.9 ps over the settings' 261.3 ps, and the mean
came out at 292.5 ps at SS and 185.5 ps at FF. The leaves stood 38 ps later
before balancing than in 2.2. That netlist does not fit the smaller core,
and on the 3.0 netlist at 52.2% placed the latest branch stands at 260.2 ps,
so the cause was not pursued further.
