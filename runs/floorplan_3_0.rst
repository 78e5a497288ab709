Release 3.0 floorplan and placement
===================================

The outline of 3.0 was derived at RTL freeze from the scan netlist of the
loader patch of commit 536a291 by the rule of the specification (section
"Release 3.0", "Outline"), with 2.2's measured growth of 626 um2 in place of
12%:

::

   plan: standard cells 7048.6 um2 after the scan swap of 9083 flops
   plan: 9 memories, 8895.0 um2
   plan: taps about 99.7 um2, growth allowance 626.0 um2
   plan: core 217.620 x 145.260 um, 31611 um2, 52.73% by the estimate
   plan: die 221.940 x 149.580 um, 33198 um2
   plan: channels 27.235 um, 0.000 um free east of the memory row

The growth was measured on 2.2's builds, by the cell areas of the kit's LEF:
7,600.4 um2 of standard cells in the scan netlist and 8,226.4 um2 on the
routed layout without taps, fill and memories, spares included, which equals
sign-off's ``cell_area_um2``. 1.0 grew by 635 um2 and 2.0 by 638 um2. The
plan's 800 to 850 um2 set 2.1's routed area against 1.0's scan netlist. On
2.2's netlist the rule returns 2.2's outline, 220.860 x 147.420 um, at 52.90%
by the estimate, against 52.94% routed.

Trial on the 2.2 netlist
------------------------

Before the 3.0 netlist existed, the flow of 3.0 ran on the 2.2 netlist in a
core of 215.460 x 143.640 um, near the plan's estimate. It checked the
scripts, not the design: that netlist fills 55.0% of that core.

- The memory row stood flush north in the planned order and orientations,
  with four channels of 26.7 um.
- With the pins of 1.0 placed afresh by the placer on the new edges, their
  order changed on all four edges and the pin order check failed. The pins
  are therefore spread from the 1.0 abstract (``FLOORPLAN_PINS_SPREAD``), and
  the check passed on the floorplan, placed and clock tree layouts.
- The node query found the box 124.4 to 217.6 by 57.8 to 145.8 um with 1,179
  registers, the leaf and the six gates of 2.2.
- The tree came out late at 55%: a clock gate set the balance at 296.2 ps,
  the registers' mean was 292.5 ps at SS and 185.5 ps at FF, and the least
  target of 261.3 ps could not bind. The leaves stood 38 ps later before
  balancing than in 2.2. This did not recur on the 3.0 netlist at 52.2%
  (record "Release 3.0 clock tree").

Placement of 3.0
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - 2.2
   * - cells after placement, taps included
     - 47,149
     - 52,394
   * - flops
     - 9,160
     - 10,103
   * - utilisation placed (``check-floorplan``)
     - 52.19%
     - 52.35%
   * - setup at SS before the tree, ideal clocks, with scan flops, clock
       gates, OCV and uncertainty
     - +8.1 ps
     - +26.2 ps
   * - SLVT share
     - 7.8%
     - 8.4%

The worst placed paths run from ``u_level_seq.log2_width_q`` to
``u_level_seq.c_inside``, the window check of the level sequencer, whose RTL
3.0 does not change. They meet the clock with 8.1 ps to spare, inside the
5% of the period that the specification allows before the tree, so no RTL
change was made. No loader end is among the 20 worst.

``check-placed`` passed (every constraint matches, legal, supplies
connected, no unconstrained end), and so did ``check-floorplan``: every
memory fixed, in R0 or MY, against the north edge or a halo under one, with
27.23 um in front of its pins. ``make compact-check-pins`` passed on the
placed layout, 423 signal pins on the edges, in the order and on the layers
of 1.0, and ``compact-check-pins-fails`` failed on two swapped pins as it
should.

The place stage reports no register kept beside the CU buffer's pins, where
2.2 kept 128: the loader's write data now comes through the select between
its merge registers and the row-0 word, so no flop drives the macro's inputs
directly.
