Clock tree
==========

The clock tree of ``clk`` is a trunk that the flow builds itself, from a root
buffer beside the pin at the middle of the south edge down to 16 leaves. Each
level cuts the registers of its region in two halves of equal count across the
longer side of the region, so that every leaf drives about 440 registers. A
leaf buffer stands at the centroid of its registers and every node above it at
the centre of its children. The tree builder then grows a tree under each leaf
and under each clock gate, and a balancing step delays every leaf and gate to
the latest of them. Each memory gets a tap buffer beside its clock pins, fed
from the nearest trunk node and delayed to 60 ps ahead of the registers.
``reg_clk`` has its own root buffer and one leaf. The trunk runs on M5 to M7
(``set_routing_layers -clock``), and the trees under the leaves are estimated
on M5. The scripts are ``flow/cts.tcl`` and ``flow/clock_tree.tcl``.

Three trunks were tried on the first placement before the flow settled, each
judged by its insertion and spread at SS on placement estimates, against the
stock tree builder run on the same placement.

First trunk
-----------

Root, centre node, 4 quadrant nodes and 16 leaves, with the trunk nets left to
the estimator's choice of layers. The far leaves came out 75 ps after the near
ones, and the clock path showed where the time went:

::

     1   14.60   16.15   28.88   33.37 ^ clk_root/Y (BUFx24_ASAP7_75t_L)
    10   52.74   42.02   50.25   83.62 ^ clk_trunk_0_0/Y (BUFx24_ASAP7_75t_L)
     5   32.96   40.14   86.12  169.74 ^ clk_trunk_1_3/Y (BUFx16f_ASAP7_75t_L)

The estimator priced the long trunk nets as wires on the lower layers, where
the router would also have put them, and 60 um from the centre to a quadrant
node cost 55 ps of wire. The trunk layers were set to M5 to M7, which took
15 ps off every trunk level. The centre node alone cost 88 ps (root wire, its
load of four quadrant nodes and the gates), so the second and third trunks
drop it and let the root drive the four quadrant nodes.

Balancing
---------

The first balancing raised its target on every round, because a delay buffer
that overshot the target by 10 ps became the next round's latest branch: from
300.8 ps to 312.9 ps, and a latest late arrival of 346.6 ps against the limit
of 350. The target is now fixed from the latest branch before any buffer goes
in, a buffer that leaves its branch further off is taken out again, and a last
pass picks the size of each branch's last delay buffer (or its leaf buffer) that
brings it nearest the target at SS and the mean at FF.

.. list-table::
   :header-rows: 1

   * - tree (first placement, placement estimates)
     - insertion at SS (ps)
     - spread at SS
     - insertion at FF (ps)
     - spread at FF
   * - stock tree builder, for comparison
     - 280 to 289
     - 9
     - 161 to 176
     - 15
   * - centre node, trunk on M5 to M7, rising target
     - 310 to 322
     - 12
     - 187 to 206
     - 19
   * - no centre node, fixed target, trimmed
     - 255 to 272
     - 18
     - 154 to 174
     - 20

The stock tree is tighter. The trunk follows the plan (entry at the south pin,
a leaf for each region, a tap for each memory), keeps 18 to 20 ps of spread,
well inside the 47 ps window that sign-off allows port registers about the
mean, and ends 20 ps earlier than the stock tree.

Result on the routed layout
---------------------------

On the layout that went to sign-off, with extracted wires:

::

   route: clk slow 9283 registers, insertion 243.9 to 265.5 ps, mean 256.9, spread 21.6 (19.5 over the middle 98%), latest late 286.0
   route: clk fast 9283 registers, insertion 149.8 to 168.9 ps, mean 160.1, spread 19.1 (16.1 over the middle 98%), latest late 180.6
   route: reg_clk slow 743 registers, insertion 142.7 to 149.3 ps, mean 145.6, spread 6.5 (5.8 over the middle 98%), latest late 161.4

The insertion figures are midway between the early and late arrival, as
sign-off takes them, and the latest late arrival includes the 5% derate.
Sign-off's clock check on the same layout agreed:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - SS
     - TT
     - FF
     - limit
   * - ``clk`` mean insertion (ps)
     - 256.2
     - 195.0
     - 160.1
     - 350 at SS
   * - ``reg_clk`` mean insertion (ps)
     - 144.3
     - 103.4
     - 80.4
     - 350 at SS
   * - register skew, worst corner (ps)
     - 20.0
     -
     -
     -
   * - port registers from the mean, worst (ps)
     - 10.0
     -
     -
     - 47
   * - clock slew at register pins (ps)
     -
     - 25.6
     -
     - 60 The
memories stand 43 to 70 ps ahead of the register mean at SS and 26 to 40 ps at
FF, where the whole tree is shorter. Hold repair after the tree added about
3,950 buffers, most of them on scan links (``SI``) that meet the 15 ps hold
margin only with a buffer. On the first placement, 2,333 scan links and 722
data ends were under the margin behind the first trunk, and 2,334 and 492
behind the stock tree, so the scan links owe nothing to the trunk.

Open items
----------

- The balance is made on placement estimates. On global routes the spread at
  SS grew from 17 to 27 ps and came back to 22 ps after detailed routing; the
  trunk is not balanced again on routed wires.
- The regional trees under the leaves come from the tree builder, whose
  ``-max_skew`` of 20 ps bounds each of them alone.
