First routed layout
===================

The placed design was taken through the clock tree, global route, detailed
route, fill, the GDS merge and the picture by ``make gds pictures``, from the
flat ``LANES = 8`` netlist. Synthesis ran again first, on the RTL that now
writes the rate registers and the CU staging rows by constant slices: 44,948
cells with 10,026 registers, and 48,625 placed cells against 48,796 in the
record of the first placement. It took three runs to reach a clean route.

Scan pins on one spot
---------------------

The first global route stopped at once:

::

   [WARNING GRT-0031] At least 2 pins in position (76.70um, 0.00um), layer M5, port scan_out[2].
   [ERROR GRT-0080] Invalid pin placement.

The chain stitching puts each ``scan_in`` and ``scan_out`` pin under the end of
its chain, and the end of chain 2 now lay right above ``reg_rdata[2]``. The
stitching now moves such a pin to the nearest M5 track that keeps four tracks
from every other pin on the south edge.

Stacked memories
----------------

The second run routed with two violations left, and the router's checker found
three on the final layout:

::

   violation type: Metal Spacing
   	srcs: net:VDD net:VSS
   	bbox = (169.9430, 107.5200) - (186.5670, 107.5680) on Layer M4
   violation type: Metal Spacing
   	srcs: net:_010667_ inst:u_half_bank1.u_macro
   violation type: Metal Spacing
   	srcs: inst:u_quarter_bank0.u_macro inst:u_quarter_bank1.u_macro
   	bbox = (214.7600, 121.5040) - (222.9200, 121.5360) on Layer M4

All three lie where two stacked memories meet: H0 stood directly on H1, and Q0
32 nm above Q1. Their M4 supply pins and obstructions reach the edges of the
macros, so memories that touch break the M4 spacing rule, and a signal wire
that squeezes between them does too. The floorplan plan now leaves a halo
(2 um) between stacked memories, and H1 and Q1 moved down by that much. The
memories that stand back to back (W1 and W2, W3 and the H column) touch only
with their obstructions and raised nothing.

The same run read 126 to 215 ps of insertion at SS and 22 ps of hold miss after
extraction. The timer had no wires at all: the extractor hands its result to
the timer only through a SPEF, as the router warned, so the route stage now writes the
SPEF and reads it back. Reading the global route guides from a file before the
detailed route also warned that they differed in 18,209 places from the routes
built from them (GRT-1282). The database keeps the global routes, so the route
stage now starts from those.

Third run
---------

::

   [INFO GRT-0096] Final congestion report:
   Total          4839649        622528           12.86%             0 /  0 /  0
   [INFO DRT-9903] check_drc: 0 violations.
   route: slow setup 14.9 tns 0.0, hold 29.5 tns 0.0, fast setup 194.5 tns 0.0, hold 13.2 tns 0.0 ps
   route: 54709 cells, 7.5% SLVT, 53.3% utilisation

The sign-off timing run on this layout (``--only slack,electrical,clocks``)
passed every functional check, the electrical limits and the clock trees, and
failed two kinds of item in scan shift:

::

   fail output_setup/shift/SS: -0.34478 ns (at least 0), reg_rst_n to reg_rdata[18]; 36 of 108 endpoints miss, by 12.02 ns in all
   fail hold/shift/SS: -0.041794 ns (at least 0), rst_n to u_core_reset_sync.first$_DFF_P_/D; 2 of 21054 endpoints miss, by 0.07498 ns in all

The hold miss is the layout's. The layout constraints take hold from ``rst_n``
and ``reg_rst_n`` as false, as the functional mode does, so no repair saw these
paths, but in scan shift both resets were plain inputs into the first stages of
their synchronisers. The global route stage now ends with a second hold repair
under the shift mode's constraints (``flow/shift_hold.tcl``), which put 106
buffers on those two paths and on a few scan links. Its first version also
resized 869 cells for the shift-mode setup misses below and raised the SLVT
share from 7.5% to 8.9%, so it now runs with ``-allow_setup_violations``. The
shift constraints have since been changed to hold both resets at 1, which
takes these paths out of the mode. The step stays, with a margin of 5 ps, for
whatever only scan shift times. It found no miss on the last layout and padded
88 ends that met hold narrowly, which the repair does for up to 0.6% of the
area unless the margin is below zero (RSZ-9495).

The setup misses were not the layout's. In scan shift every port got half the
10 ns period, and ``reg_rst_n`` reaches ``reg_rdata`` and ``reg_ack`` through
gates only, so the path had no time at all and failed by its own delay
(about 190 ps of logic and 150 ps of uncertainty). ``rst_n`` to ``res_valid``
and the other handshake outputs is the same kind of path. The new case
analysis on the resets in scan shift removes these paths too.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - utilisation
     - overflow
     - router violations
   * - placement (ideal clocks)
     - +54.1
     - -10.8
     - 48,625
     - 51.5%
     -
     -
   * - clock tree, repaired
     - +3.1
     - +14.3
     - 53,440
     - 52.9%
     -
     -
   * - global route, repaired in both modes
     - +9.4
     - +15.0
     - 54,797
     - 53.3%
     - 0
     -
   * - detailed route, extracted
     - +15.3
     - +13.2
     - 54,797
     - 53.3%
     - 0
     - 0
   * - sign-off, functional mode (before the shift repair)
     - +40.0
     - +12.5
     -
     -
     -
     -

Sign-off reads setup 25 ps better than the flow's own extraction and hold
within 1 ps of it. It measured the ``clk`` tree at 256 ps mean insertion at SS
with 20 ps of skew, 25.6 ps of clock slew at TT against 60, and port registers
at most 10 ps from the mean against 47.

The hold repair takes the most cells: about 3,950 buffers after the tree and
1,240 more on global routes, with a margin of 15 ps at both corners. Setup
repair on global routes resized 2,763 cells and swapped a third of them to
SLVT, which took the SLVT share from 5.9% to 7.5%. On 8 threads the clock tree
stage took 4 minutes (the balancing 3), global route with both hold repairs
70 s, detailed route with fill and extraction 26 s, the GDS merge 90 s, and the
sign-off timing run 19.5 minutes, 19 of them in the clock check.

The utilisation of 53.3% (cells, taps and memories over the core, fill aside)
is 0.3 points over the specification's 53%, all of it hold buffers.

Open items
----------

- The scan chain pins and the stacked memories were mended in the placement
  and floorplan scripts, so every stage ran again from the floorplan.
- The sign-off timing run was made before the shift-mode hold repair. The
  whole sign-off run on the layout with it is recorded on its own.
