Hold repair at its cause
========================

The signed-off layout of commit 223c41e carried 5,313 hold buffers among its
54,925 placed cells, two thirds of them on scan links, and the flow kept a
round 15 ps of hold margin at both corners. This record follows the three
causes and the layout that came out once each was fixed. Figures are from the
flow's own stage reports and ``make hold-census`` unless a row names sign-off.

Causes
------

The chains were stitched after the first global placement in vertical
stripes, before any clock tree existed. A link then joined two flops under
different leaves of the tree, and its hold check paid the on-chip variation of
the whole uncommon clock path, about 5% of up to 170 ps at FF on each side.
A link has no logic, so almost every one of them missed the margin:

::

   census: clock_tree 2932 hold endpoints under 15 ps at FF, scan 2463, register 211, memory 44, port 214

The margin was a round number. Sign-off read hold within 1 ps of the flow
after extraction, and 2.6 ps below the flow's figure at global route, so most
of the 15 ps bought nothing.

The router's hold repair also pads ends that already meet the margin, unless
it is told to keep nothing in hand there. On the first trial below it
inserted 914 buffers at global route for a single end under the margin.

Fixes
-----

- ``flow/scan_restitch.tcl`` stitches the chains again once the tree stands.
  It walks each clock's tree depth first, always to the nearest branch not yet
  taken, and cuts the ``clk`` order into seven chains of 1,325 or 1,326
  flops. 9,489 of the 10,014 links now join two flops of one clock driver, no
  chain ends on a synchroniser's first stage, and the scan pins and their port
  buffers move to the new chain ends.
- The hold margin is 4.4 ps, derived in the specification ("Hold margin"):
  2.6 ps from the flow at global route to sign-off at FF, and 1.8 ps that the
  hand-off Liberty model reads above the flat hold at a port (``res_ready``).
- Hold repair, and only hold repair, may use the kit's HB1xp67 to HB4xp67
  delay cells, which have LVT views at all three corners. One of them stands
  for a string of two to four buffers.
- Hold repair pads only the ends under the margin (``PNR_HOLD_OPTIONS`` in
  ``tools/tools.mk``).

Trials
------

Each trial ran the flow from synthesis to the routed layout in its own build
folder, at eight threads. Setup is at SS and hold at FF, after extraction.

.. list-table::
   :header-rows: 1

   * - layout
     - hold buffers
     - routed cells
     - setup (ps)
     - hold (ps)
   * - commit 223c41e, chains by stripes, 15 ps margin
     - 5,313
     - 54,797
     - +15.3
     - +13.2
   * - chains along the tree, delay cells, 3 ps margin
     - 1,610
     - 51,084
     - +20.6
     - +7.2
   * - as above, ends above the margin left alone
     - 343
     - 49,817
     - +26.6
     - +4.2
   * - as above, with the spare cells
     - 352
     - 51,029
     - +25.5
     - +2.5
   * - as above, 4.4 ps margin (the flow now)
     - 359
     - 50,608
     - +27.0
     - +3.9

Before and after by class
-------------------------

Hold endpoints under each layout's own margin at FF on the clock tree's
database (``clock_tree.odb``, placement estimates, before any hold repair),
and the hold buffers that each stage leaves, by the class of end that they
delay. "Register" counts register-to-register ends and ends behind logic from
an input buffer; "port" counts paths that start at an input port's buffer or
end at an output port.

.. list-table::
   :header-rows: 1

   * -
     - scan link
     - register to register
     - SRAM input
     - port
     - total
   * - ends under 15 ps, commit 223c41e
     - 2,463
     - 211
     - 44
     - 214
     - 2,932
   * - ends under 15 ps, the flow now
     - 458
     - 201
     - 37
     - 224
     - 920
   * - ends under 4.4 ps, the flow now
     - 5
     - 30
     - 1
     - 200
     - 236
   * - buffers after the tree, commit 223c41e
     - 2,960
     - 239
     - 84
     - 702
     - 3,985
   * - buffers after global route and shift, commit 223c41e
     - 3,506
     - 697
     - 179
     - 931
     - 5,313
   * - buffers after the tree, the flow now
     - 5
     - 46
     - 7
     - 290
     - 348
   * - buffers after global route and shift, the flow now
     - 6
     - 54
     - 7
     - 292
     - 359

The stitching along the tree alone takes the scan ends under 15 ps from 2,463
to 458, and under the derived margin only five remain. What is left is at the
ports: an input's minimum delay of 0 counts from the mean clock arrival, while
the capturing flop's clock comes later and carries the late derate, so an
input that reaches a flop through little logic needs about 15 ps of delay at
FF whatever the layout. Of the 359 buffers, 341 are delay cells; the other 18
were added by the setup repair at placement, before the delay cells are
allowed.

The routed layout has 50,608 cells: 49,620 cells of the design and 988 spare
cells, against 54,797 before.

Clock trunk on routed wires
---------------------------

The trunk is still balanced on placement estimates. The spread of ``clk`` at
FF was 21.7 ps after the tree, 24.1 ps at global route and 22.3 ps after
extraction, and global routing left only three ends under the margin, which
took 11 buffers. Routing does not move the leaves apart enough to cause hold
misses, so the trunk was not balanced again on routed wires.

Timing triage
-------------

The route stage's triage reports, before the ECO stage, read by
``scripts/timing_triage.py``, worst groups only:

::

   Setup at SS
   class                 start unit                 end unit                     endpoints  worst slack (ps)
   crossing              scan_en                    u_regs.u_status_gate                 1             26.97
   crossing              scan_en                    u_regs                             298             27.51
   input                 scan_en                    u_datapath.u_window_fetch.u_quarter_gate  1        50.48
   register to register  u_level_seq                u_level_seq                         27             52.89
   register to register  u_level_seq                u_level_seq.u_rz_rotator            13             63.40
   register to register  u_level_seq.u_rz_rotator   u_level_seq.u_rz_rotator             4             67.17
   register to register  u_datapath.u_interp_v      u_datapath.u_sad_cost                5             68.48
   register to register  u_datapath.u_rate_table    u_datapath.u_rate_table              3             68.62
   register to register  u_datapath.u_interp_v      u_datapath.u_interp_v               19             69.74

   Hold at FF
   class                 start unit                 end unit                     endpoints  worst slack (ps)
   input                 cu_data                    u_cu_loader                         73              3.88
   register to register  u_datapath.u_row_align     u_datapath.u_interp_h               11              4.67
   scan link             u_regs                     u_regs.u_status_req_sync             1              5.40
   register to register  u_datapath.u_sad_cost      u_datapath.u_sad_cost               13              6.42
   register to register  u_datapath.u_interp_h      u_datapath.u_interp_v               26              6.54
   SRAM write            u_datapath.u_window_fetch  u_win_bank1                          7              7.05

The three worst setup paths all run from ``scan_en``, which the layout
constraints leave free with half the period as its budget, into the clock
gates and flops of the register side under the 943 ps crossing bound. The
worst of them, clock expanded:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_regs.u_status_gate.u_cell
             (rising edge-triggered flip-flop clocked by reg_clk)
   Path Group: path delay
    471.50  767.51 ^ input external delay
      0.00  767.51 ^ scan_en (in)
     23.96  791.47 ^ input213/Y (BUFx12f_ASAP7_75t_SL)
     29.44  820.91 ^ rebuffer4340/Y (BUFx10_ASAP7_75t_SL)
     12.37  833.28 v rebuffer7450/Y (INVx11_ASAP7_75t_SL)
     15.51  848.80 ^ rebuffer7453/Y (INVx11_ASAP7_75t_SL)
      1.00  849.80 ^ u_regs.u_status_gate.u_cell/SE (ICGx1_ASAP7_75t_R)
            849.80   data arrival time
    943.00  943.00   max_delay
    -66.23  876.77   library setup time
             26.97   slack (MET)

The second and third, through other branches of the same ``scan_en`` tree:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_regs.live_rates[247]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by reg_clk)
   Path Group: path delay
    471.50  766.89 v input external delay
      0.00  766.89 v scan_en (in)
     25.07  791.96 v input213/Y (BUFx12f_ASAP7_75t_SL)
     16.14  808.09 ^ rebuffer3324/Y (INVx11_ASAP7_75t_SL)
     15.47  823.56 v rebuffer7283/Y (INVx3_ASAP7_75t_SL)
     16.72  840.28 ^ rebuffer7331/Y (INVx3_ASAP7_75t_SL)
     21.26  861.54 ^ rebuffer4542/Y (BUFx12f_ASAP7_75t_SL)
     11.58  873.12 v rebuffer7335/Y (INVx6_ASAP7_75t_SL)
      1.28  874.39 v u_regs.live_rates[247]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
            874.39   data arrival time
    943.00  943.00   max_delay
    -41.09  901.91   library setup time
           -874.39   data arrival time
             27.51   slack (MET)

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_regs.status_copy[153]$_DFF_P_
             (rising edge-triggered flip-flop clocked by reg_clk)
   Path Group: path delay
    471.50  766.89 v input external delay
      0.00  766.89 v scan_en (in)
     25.07  791.96 v input213/Y (BUFx12f_ASAP7_75t_SL)
     16.27  808.22 ^ rebuffer3049/Y (INVx6_ASAP7_75t_SL)
     13.45  821.67 v rebuffer5329/Y (INVx5_ASAP7_75t_L)
     21.72  843.39 v rebuffer4344/Y (BUFx6f_ASAP7_75t_SL)
     19.78  863.16 v rebuffer2922/Y (BUFx12f_ASAP7_75t_SL)
     20.21  883.38 v rebuffer3029/Y (BUFx3_ASAP7_75t_SL)
      0.18  883.55 v u_regs.status_copy[153]$_DFF_P_/SE (SDFHx4_ASAP7_75t_L)
            883.55   data arrival time
    943.00  943.00   max_delay
    -31.81  911.19   library setup time
           -883.55   data arrival time
             27.63   slack (MET)

In mode ``func`` sign-off holds ``scan_en`` at 0, and in mode ``shift`` these
paths have 10 ns.

What to try next on the worst groups, although timing is met:

- ``scan_en`` into the register side and the clock gates: drive the register
  block's SE pins from a branch of their own right after the input buffer on
  the south edge, and give the gates up the die a trunk of large repeaters on
  M7, in place of the chain of rebuffers that crosses the core.
- ``u_level_seq`` and the rotator (52.9 to 67.2 ps): the paths are a select
  and a 14-stage ripple adder, launched late on their leaf. Compute the
  width-dependent bound a cycle earlier and split the rotator's shift-and-add
  over two stages, which the rotation rounds can absorb, or delay the capture
  leaf by about 20 ps.
- ``u_interp_v`` into ``u_sad_cost`` (68.5 ps): the row SAD after the
  prediction row; move its full adders to SLVT (the share is 9% of a 35%
  limit) or delay the ``cost_sad`` leaf.
- Hold at the ``cu_data`` inputs (3.9 ps): this is the budget's minimum of 0
  against a late capture clock, and only delay cells mend it; an earlier leaf
  for the CU loader's port registers would free them.

Not checked
-----------

The endpoint counts by class come from placement estimates on the clock
tree's database, before any repair; they are not sign-off figures. The census
classes a buffer by the first kind of end that it reaches, so a buffer that
serves several ends counts once.
