First placement
===============

The flat ``LANES = 8`` netlist of the trial synthesis was taken through
floorplan, power grid, scan swap, chain stitching and timing-driven placement
with repair, from an empty ``build/ame`` by ``make check-floorplan ir
pictures``. The whole run takes about 2 minutes on 8 threads, of which
synthesis takes 68 s of CPU and placement 25 to 40 s.

Floorplan
---------

The outline follows from the netlist's cell area after the scan swap
(7,418.7 um2), a growth of 12% for repair, the clock tree and hold buffers,
the taps (102 um2) and the memories (8,895 um2), at 53% and 3:2:

::

   plan: standard cells 7418.7 um2 after the scan swap of 10022 flops
   plan: core 220.860 x 147.420 um for 53%
   plan: channels 28.045 um, 0.000 um free east of the memory row

The memory row takes 108.7 um of the 220.9 um core, so each of the four
channels gets 28.0 um, above the 20 um minimum, and the register files stand
against the east edge. The die is the core plus 2.16 um on each side,
225.2 x 151.7 um.

Memory registers
----------------

In the first placement the read registers of the window banks sat where the
row alignment reads them, south of W2 and W3. Those of W0 lay 64 um (median)
east of its pin edge, across chA and under W1, and chA held almost no cells.
The plan puts each bank's registers in its channel beside its pins. Each
memory's own registers (the flops that load its read data or drive its other
pins alone) now go into a box at the foot of its pin edge, in its half of the
channel, sized to hold them at half density. A first try with boxes the full
height of the channels kept all other logic out of the channels, so the boxes
are sized to the registers.

.. list-table::
   :header-rows: 1

   * -
     - no boxes
     - boxes
   * - worst setup slack at SS, ideal clocks
     - +36 ps
     - +52 ps
   * - worst hold slack, before the tree
     - -13 ps
     - -12 ps
   * - W0 read registers from its pin edge (median)
     - 64 um
     - 5.7 um
   * - cells, taps and memories aside
     - 48,524
     - 48,796
   * - utilisation (cells, taps and memories)
     - 51.4%
     - 51.5%
   * - global route overflow
     - 0
     - 0

Placement
---------

::

   place: 128 registers of u_win_bank0.u_macro kept in 12.02 x 9.76 um beside its pins
   place: 70 registers of u_quarter_bank0.u_macro kept in 12.02 x 6.24 um beside its pins
   worst slack max 51.60
   worst slack min -11.68
   tns max 0.00
   place: 48796 cells, 10022 flops, 5.6% SLVT

Setup is met at SS by 52 ps with ideal clocks, and hold is left to the clock
tree stage. The worst paths lie in the level sequencer: the CU size
(``log2_width_q``) through a range compare into ``c_inside``, the rotator's
second stage, and ``b_total``. The cost loop (``cost_sad``) follows close
behind. Global routing of the placed design ends with no overflow and uses
12.8% of the tracks on M2 to M7.

Scan put 10,018 flops on eight chains. Chains 0 to 6 hold 1,325 or 1,326
``clk`` flops each, over 2,120 to 2,672 um of wire, and chain 7 holds the 741
``reg_clk`` flops over 1,299 um. The four reset synchroniser flops stay plain.
``scan_en`` reaches every SE pin through a tree of 624 buffers with a fanout
of 64 at most.

``make check-floorplan`` passes every rule, and
``make check-floorplan-fails`` shows it reporting a memory in R180, a
reference pin on the south edge, a cell in a halo and a cut chain. A sign-off
run with ``--early`` on the placed DEF passes lock, the tap rule, sdc,
constrained and exceptions in both modes.

IR drop
-------

With the M5 straps at 2.7 um, the logic read 14.7 mV (2.1%) on VSS, above
the specification's 2%. The map put the worst drops in the dense datapath
south of the windows, 10 to 15 mV across 10 um tiles. Setting the M5 pitch
alone to 1.35 um on the same placement, the other layers as they were, showed
that the single-cut stacks from M5 down to the 18 nm M2 rails, and the rails
between them, set most of the drop in the logic. The grid now has M5 straps at
1.35 um, M6 at 2.7 um, M7 at 5.4 um and M8 and M9 at 2.7 um.

.. list-table::
   :header-rows: 1

   * - core M5 pitch
     - VDD, cells
     - VSS, cells
     - register files
   * - 2.7 um
     - 13.9 mV
     - 14.7 mV
     - 14.7 mV
   * - 1.35 um
     - 9.3 mV
     - 9.5 mV
     - 14.7 mV
   * - 1.35 um, register boxes
     - 7.4 mV
     - 7.7 mV
     - 14.7 mV

The power is an estimate: 182 mW at TT, with inputs toggling at a tenth of
the clock, no clock tree, and each memory at its Liberty power plus the plan's
figure for its array (8.0, 6.0 and 7.35 mW).

The register files read 14.7 mV (2.10%) on VSS whatever their own grid: M5
straps at 0.54 and 1.08 um, widths up to 0.408 um and a strap through the
centre of the pin all gave 13 to 15 mV. The placer's solver puts a memory's
whole current at the centre of its supply pin (PSM-9101), and that point sets
the figure. OpenROAD's ``analyze_power_grid`` on the final DEF with the same
powers reads 5.5 mV (0.79%) on VDD, 5.4 mV (0.78%) on VSS and 4.8 mV at the
register files.

Open items
----------

- The register files stay at 2.10% in the flow's own IR reading. The ir check
  of sign-off on the routed layout decides it.
- Hold, the clock tree, routing and DRC were not run at this stage.
- The IR activity is not the workload's, and there is no clock tree power.
- ``LANES = 4`` was not placed.

The table of runs gives slacks in ns, positive where met, and areas in um2
with the memories and taps.
