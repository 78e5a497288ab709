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

Closure pass: cost loop and arrival target
------------------------------------------

The first pass left the cost loop at +28.0 ps of setup at SS against +39.2 ps
in 2.2, and the port registers' routed mean 4.3 ps under 1.x at SS. Both come
from how the leaves are balanced. Each leaf is padded with delay buffers of
about 23 ps at SS against a tolerance of 4 ps, and a buffer is kept only where
it brings the leaf nearer the target, so a leaf can end up to 11 ps on either
side of it. On the first pass the sixteen leaves stood 249.8 to 266.8 ps at
SS.

The 104 end registers of the cost loop (``running`` and ``best_*`` of
``u_sad_cost``) lie across x 92 to 162 um, and the halving of the trunk cut
them over seven leaves. The running cost and the loop's launch registers sat on
``clk_trunk_1_3``, padded to 265.9 ps, and most best-vector registers on
``clk_trunk_1_9`` at 249.9 ps, 11.4 ps under the target, where one more buffer
would have overshot further. Neither leaf is gated or hangs on the north-east
node, so the gate placement and the node query played no part. The rebuilt
2.2 layout has the loop on seven leaves too, balanced by the same steps,
whose remainders happened to leave six of them at 264.3 to 268.8 ps at SS
and only ``clk_trunk_1_12`` (28 of the registers) at 254.3 ps.

The fix keeps the loop's ends on one leaf. ``CTS_LEAF_GROUPS`` names register
groups by query, and each group goes whole into the leaf region that already
holds most of it, before the leaf buffers are placed. 3.0 names the ends that
the class timing of the cost loop uses::

   cts: clk leaf group of 104 registers on region 3, 65 of them moved from 6 other regions
   cts: clk target 262.3 ps at SS, set by the settings, 2.6 ps after the latest branch clk_trunk_1_15
   cts: clk branch clk_trunk_1_3, 304 registers at 262.1 ps at SS, 159.5 at FF

The target first went up by 2 ps to 263.3 ps, as the first pass suggested. The
registers' mean at the tree then rose by 4.8 ps at SS and 2.4 ps at FF,
because six branches that had stood 10 to 16 ps under 261.3 ps now took one
more buffer. From the first pass's fall from the tree to the route (4.9 ps at
SS, 3.0 ps at FF) FF would have landed about 3.7 ps over 1.x, so the target
was set to 262.3 ps instead. That run was routed and is the one in the table.

Routed, the loop's own paths gained about 20 ps, but the class figure at first
read only +2.1 ps. The post-route area recovery takes inverters a size down on
any path whose slack is above four times its margin, and holds only the worst
slack of the whole layout, so it took the loop from +53.7 ps after routing to
+8.1 ps, both on the flow's extraction, one inverter after another
(``rebuffer3914`` and ``rebuffer3916`` to INVx1). With a floor of 40 ps
(``ECO_RECOVER_AREA_FLOOR``) a size that leaves its own slack under the floor
is taken back: 171 of 1,855 swaps were, for 30.3 um2 recovered against 32.7.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass, tree
     - closure, tree
     - first pass, routed
     - closure, routed
   * - cost loop setup at SS, worst path
     - +38.8 ps
     - +57.6 ps
     - +28.0 ps
     - +29.4 ps
   * - launch late / capture early at SS (ps)
     - 284.9 / 232.1
     - 284.3 / 243.0
     - 284.7 / 234.2
     - 273.8 / 238.0
   * - launch late / capture early at FF, worst path (ps)
     - 184.1 / 140.4
     - 187.7 / 150.0
     - 176.9 / 138.6
     - 179.9 / 145.8
   * - mean of ``running`` / ``best_*``, SS
     - 265.7 / 257.9 ps
     - 261.4 / 262.2 ps
     - 264.8 / 255.8 ps
     - 256.0 / 256.6 ps
   * - mean of ``running`` / ``best_*``, FF
     - 163.3 / 157.7 ps
     - 159.1 / 160.3 ps
     - 163.7 / 157.3 ps
     - 155.9 / 157.0 ps
   * - loop setup at SS from ``cost_first`` / ``cost_rate`` / ``running``
     -
     -
     - +28.0 / +30.8 / +49.7 ps
     - +50.9 / +69.1 / +69.2 ps
   * - port registers' mean, SS / FF (against 1.x)
     - 257.5 / 165.1 ps
     - 260.8 / 166.6 ps
     - 252.6 / 162.1 ps (-4.3 / +1.4)
     - 254.7 / 162.5 ps (-2.2 / +1.8)
   * - insertion at SS, spread, latest late
     - 245.1 to 268.1 ps, 286.9 ps
     - 250.5 to 267.5 ps, 286.9 ps
     - 239.5 to 268.7 ps, 287.2 ps
     - 245.4 to 264.6 ps, 283.0 ps
   * - memories ahead of the mean, SS
     - 40.1 to 62.8 ps
     - 43.6 to 66.1 ps
     - 46.8 to 70.2 ps
     - 45.9 to 70.5 ps
   * - memories ahead of the mean, FF
     - 21.7 to 42.0 ps
     - 23.3 to 43.5 ps
     - 27.0 to 47.7 ps
     - 25.0 to 46.9 ps
   * - delay buffers of the balance
     - 56 and 8
     - 60 and 9
     -
     -
   * - hand-off setup SS, hold SS / FF
     -
     -
     - +17.9, +14.1 / +5.0 ps
     - +19.5, +13.5 / +2.7 ps
   * - SLVT, routed utilisation, router violations
     -
     -
     - 12.7%, 52.63%, 0
     - 12.1%, 52.64%, 0

The tree-stage figures come from the flow's placement estimate (the loop from
``report_checks`` on ``cts.odb``, the rest from ``report_clock_trees`` after
repair and sign-off's mean at the port registers). The routed loop figures
come from ``make compact-timing`` and the same query on the hand-off netlist
and parasitics, the port registers from ``make compact-handoff``, the latest
clock pin from ``check-insertion``, SLVT from ``check-vt`` and utilisation
from ``check-floorplan-final``.

The loop's ends now arrive within 1.2 ps of each other at both corners. The
worst path of the class is no longer inside the loop but its input from
``cost_sad``, whose registers are placed at x 24 to 43 um, far west of the
loop, on ``clk_trunk_1_5``. That leaf took one more buffer at the new
target (250.4 to 265.1 ps at SS at the tree), so the path lost the early
launch that had left it at +30.2 ps on the first pass.

The group and the node come from queries, so a new synthesis keeps them,
and the tree stage stops where the query finds no register
(``cts: FAIL, no register of clk on the trunk matches the leaf group``, seen
with a pattern that names none). The target does not carry over as safely:
because of the buffer steps, the registers' mean on a new placement can land
a few ps from where it did here, so read the mean at the port registers at
the tree stage before routing.

Some figures are slightly worse:

- Hold at FF in the hand-off timing fell from +5.0 to +2.7 ps at
  ``u_quarter_bank0``'s write data, the end whose extraction difference sets
  the hold stages' margin. The clock moved by 0.3 ps between launch and
  capture there, and the hold stages met their 6.0 ps margin on the flow's
  extraction in both runs.
- Hold at SS fell from +14.1 to +13.5 ps, on a scan link
  (``u_interp_v.v1_last`` to ``pred_tag[0]``).
- Timed with the typical libraries on the hand-off parasitics, setup at TT
  went from +128.1 to +127.3 ps at ``ref_valid`` into
  ``u_ref_loader.beat_count[8]``, whose budget counts from the registers'
  mean, now 2.1 ps later. Hold at TT went from +8.6 to +8.4 ps on the scan
  link into ``u_cu_loader.fields[1][21]``.
- The memories' smallest routed lead on the registers' mean fell from 46.8 to
  45.9 ps at SS and from 27.0 to 25.0 ps at FF. The memory taps are padded by
  the same buffer steps to 60 ps ahead of the target, and the far banks'
  taps came out 1 to 2.5 ps later against the registers.
- Routed utilisation rose by 0.01%, from the 2.4 um2 that the floor kept from
  the recovery and five more delay buffers.

Sign-off was not run on this layout, so its own figures (TT on its
extraction, the skew at the port registers) are not known. The FF branch
split of ``make lp-clock-split`` was not run. With the flow changes above,
the 1.0 and 2.2 layouts were rebuilt from synthesis and all 17 and 21 of
their files equal the recorded digests.

Netlist without the loader's interlock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the CU loader's read-in-flight interlock removed, synthesis gives another
netlist and the placer another layout. The loader's registers gather nearer
the west edge (the field registers' centre moves from x 78 to 44 um, the
FIFO's from y 55 to 75 um), the register file moves from x 59 to 133 um and the
vertical filter from x 78 to 111 um. On that placement the tree came out 17.8 ps late::

   cts: clk leaf clk_trunk_1_7_net from clk_trunk_0_1_net to clk_root_net as BUFx16f_ASAP7_75t_L, 301.9 to 280.0 ps at SS, median 272.4
   cts: u_cu_loader.u_fifo_gate.u_cell on clk_trunk_0_3_net, its branch 116.0 ps
   cts: clk target 280.1 ps at SS, set by the latest branch u_cu_loader.u_fifo_gate.u_cell, 17.8 ps over the settings' 262.3
   cts: clk balanced to 280.1 ps at SS with 88 delay buffers

The cause is the order of the balancing steps. The leaves are retapped and
the gates' target is read while the twelve register gates still hang on the
port's net, which they leave only when they are tapped. Their load holds the
root's net at 127 ps, against 37 ps without them, so every leaf reads about
80 ps late. The gates were tapped to 332.5 ps, the north-east leaf's time on
the loaded net, and each took the latest net whose estimate met that. All six
loader gates went to ``clk_trunk_0_3``, whose buffer stands 115 to 162 um from
them and which by then drove no leaf. With the gates off the port's net the
leaves fell to 179 to 250 ps, while the six long taps loaded that one net and
the FIFO gate's registers landed at 280.1 ps. The check after tapping compares each gate
with the same inflated target, so no gate was tried again. On the frozen RTL
the same steps left the loader's gates on four nets and the latest branch
2.6 ps under the target, so the fault did not show there. The leaf regions
hold much the same loads as before (each leaf's own tree takes 37 to 44 ps,
against 35 to 49 ps on the frozen RTL), apart from two. ``clk_trunk_1_7``,
whose 221 registers span the north-west corner, takes 73 ps and is moved to
the root's net in every run. The north-east leaf ``clk_trunk_1_15`` takes
69 ps against 49 ps, and it set the gates' inflated target.

The fix, ``CTS_PARK_GATES``, is set by 3.0 alone. Before the leaves are timed,
each gate on the port's net moves to the trunk net whose buffer stands nearest
to it. A parked gate is then tapped from the nearest net that reaches its
registers by the target, not the latest, because a long tap wire hardly speeds
up at FF and its estimate misses most where several gates share it. With a
target from the settings, a gate that lands over it is tried on other nets at
no tolerance, since any overshoot sets the time of every branch. The log of
the final run::

   cts: clk parked 12 gates on their nearest trunk nets, root's net at 37.3 ps at SS
   cts: clk leaf clk_trunk_1_7_net from clk_trunk_0_1_net to clk_root_net as BUFx16f_ASAP7_75t_L, 226.4 to 190.0 ps at SS, median 193.1
   cts: u_cu_loader.u_fifo_gate.u_cell on clk_trunk_0_1_net, its branch 105.5 ps
   cts: clk latest branch u_datapath.u_interp_v.u_lane_gate.u_cell at 243.7 ps at SS before balancing
   cts: clk target 263.0 ps at SS, set by the settings, 19.3 ps after the latest branch u_datapath.u_interp_v.u_lane_gate.u_cell
   cts: clk balanced to 263.0 ps at SS with 76 delay buffers

The target was then set from the routed port-register mean. At 262.3 ps the
mean came 2.9 ps under 1.x at SS, and at 264.0 ps 2.1 and 2.6 ps over at SS and
FF, while the latest clock pin rose to 289.1 ps. The routed port registers'
mean lay 4.8 ps under the tree's mean of every register at SS in the first of
these runs and 2.3 ps in the second, so the target can't place the mean closer
than about 2 ps. At 263.0 ps both corners lie within 1.4 ps of 1.x.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - fixed, 262.3 ps
     - fixed, 264.0 ps
     - fixed, 263.0 ps
   * - balance set by
     - the FIFO gate, 280.1 ps
     - the target, 18.6 ps after the latest branch
     - the target, 20.3 ps after
     - the target, 19.3 ps after
   * - delay buffers of the balance
     - 88 and 5
     - 75 and 2
     - 79 and 3
     - 76 and 3
   * - every ``clk`` register's mean at the tree, SS / FF
     - 277.2 / 177.2 ps
     - 258.8 / 163.2 ps
     - 261.3 / 164.6 ps
     - 260.0 / 163.9 ps
   * - insertion at the tree, SS, latest late
     - 264.3 to 284.0 ps, 303.6 ps
     - 250.1 to 266.0 ps, 285.7 ps
     - 251.6 to 270.9 ps, 289.9 ps
     - 250.8 to 267.9 ps, 286.8 ps
   * - memories ahead of the mean at the tree, SS / FF
     - 45.3 to 65.1 / 29.2 to 41.6 ps
     - 41.0 to 64.0 / 19.5 to 40.0 ps
     - 44.0 to 59.6 / 21.2 to 34.9 ps
     - 42.3 to 65.2 / 20.2 to 40.7 ps
   * - port registers' routed mean, SS / FF (against 1.x)
     - 271.7 / 173.7 ps (+14.8 / +13.0, fail)
     - 254.0 / 160.2 ps (-2.9 / -0.5)
     - 259.0 / 163.3 ps (+2.1 / +2.6)
     - 255.5 / 161.1 ps (-1.4 / +0.4)
   * - latest clock pin, routed
     -
     - 283.2 ps
     - 289.1 ps
     - 284.9 ps
   * - cost loop setup at SS, routed
     -
     - +53.0 ps
     - +39.3 ps
     - +54.2 ps
   * - mean of ``running`` / ``best_*``, SS and FF, routed
     -
     - 256.5 / 257.7, 158.1 / 159.9 ps
     - 264.0 / 265.4, 162.7 / 164.6 ps
     - 260.9 / 262.2, 160.5 / 162.4 ps
   * - hand-off setup SS, hold SS / FF
     -
     - +25.8, +17.9 / +3.7 ps
     - +22.9, +20.6 / +3.0 ps
     - +23.5, +18.6 / +4.6 ps
   * - model check, worst difference
     - -6.0 ps at ``reg_rdata[16]`` hold, fail
     - -8.7 ps at ``res_ready`` setup, fail
     - -2.4 ps
     - -2.2 ps
   * - SLVT, routed utilisation, router violations
     -
     - 11.9%, 52.55%, 0
     - 11.3%, 52.62%
     - 10.8%, 52.63%, 0

Every run above starts from the same placement. The tree figures come from
``cts.log`` (the balance lines and ``report_clock_trees`` before repair), the
port registers and the model check from ``make compact-handoff`` and
``make compact-arrival``, the latest clock pin from ``check-insertion``, SLVT
from ``check-vt``, utilisation from ``check-floorplan-final``, the cost loop's
setup from ``make compact-timing`` and its means from the clock arrival at
those registers on the hand-off netlist and parasitics. The routed figures of
the "before" column come from the routed layout of main at 2abef16's netlist,
with its hand-off views made in a separate folder. Its other routed figures
were not measured.

Against the closure pass on the frozen RTL (the table above), the final run
keeps the cost loop's ends within 1.3 ps at SS and 1.9 ps at FF, and gains on
the loop (+54.2 against +29.4 ps), on hand-off setup at SS (+23.5 against
+19.5 ps), on hold at SS (+18.6 against +13.5 ps) and at FF (+4.6 against
+2.7 ps), and on SLVT (10.8% against 12.1%). Hold at FF stays under the first
pass's +5.0 ps, now at ``u_regs.status_copy[55]`` of ``reg_clk``. The memories'
lead at the tree is smaller (42.3 against 43.8 ps at SS, 20.2 against 23.4 ps
at FF), because their taps arrive as before while the registers' mean is
1.2 ps lower at SS and 2.9 ps at FF. ``make compact-timing`` reads +1.8 ps of
worst hold at FF against +4.6 ps in the hand-off timing, and that end was not
traced. The register file now lies 70 um east of the ``reg_clk`` pin, and that
clock's mean at its port registers went from 146.3 to 173.9 ps at SS, which
``make compact-arrival`` does not check, since it holds ``clk`` alone. Sign-off was not run on this layout, and the routed memory
lead and the FF branch split of ``make lp-clock-split`` were not measured.
