Post-route ECO stage on a real miss
===================================

The ECO stage (``flow/eco.tcl``) sits between detailed routing and the final
layout. It extracts the routed database, and when any end misses the flow's
setup or hold margin or any slew, capacitance or fanout limit breaks, it
repairs the layout on the extracted wires, legalises only the new and changed
cells, reroutes each net whose pins changed, fills, extracts again and writes
``final.odb``, ``final.def``, ``final.v`` and ``final.spef``. When nothing
misses it copies the routed layout unchanged.

A layout with a real miss
-------------------------

``make eco-trial-layout`` runs global routing without its hold repair, in
either mode, on a copy of the clock-tree database, and then the detailed
route. On the clock tree of commit b7b0a31 it gave a routed layout that
misses hold at FF after extraction:

::

   make eco-trial-layout AME_BUILD=build/eco_trial3 NUM_CORES=4
   groute_before_repair: slow setup -6.5 tns -68.6, hold 7.2 tns 0.0, fast setup 184.4 tns 0.0, hold -3.0 tns -3.0 ps
   route: slow setup 27.8 tns 0.0, hold 19.7 tns 0.0, fast setup 201.4 tns 0.0, hold -2.5 tns -2.5 ps

The ECO stage then ran on it at the flow's margins (0 ps setup, 4.4 ps hold):

::

   make eco AME_BUILD=build/eco_trial3 NUM_CORES=4 -o build/eco_trial3/route.def
   eco: 0 setup and 9 hold endpoints below their margins (0 and 4.4 ps), 0 slew, 0 capacitance and 0 fanout limits broken
   eco: 10 cells added (10 HB1xp67_ASAP7_75t_L), 0 resized, 0 moved, 0 removed
   eco: 20 nets rerouted, wire length 357918 to 357921 um, cell area 17075.6 to 17076.2 um2
   eco: 9 of 9 endpoints fixed, 0 below their margins after, 0 slew, 0 capacitance and 0 fanout limits broken
   [INFO DRT-9903] check_drc: 0 violations.
   eco: 34 s

.. list-table::
   :header-rows: 1

   * -
     - routed, before the ECO
     - after the ECO
   * - setup at SS (ps)
     - +27.8
     - +27.8
   * - hold at SS (ps)
     - +19.7
     - +20.9
   * - hold at FF (ps)
     - -2.5
     - +4.8
   * - ends under the hold margin
     - 9
     - 0
   * - cells
     - 50,598
     - 50,608
   * - wire length (um)
     - 357,918
     - 357,921
   * - router violations
     - 0
     - 0

The one end below zero was the scan input of ``u_cu_loader.full_store[0][69]``
behind ``scan_in``, which went from -2.46 to +22.95 ps. The other eight were
register and port ends between 3.1 and 4.4 ps. Each got one delay cell. The
legaliser had 0.58 um2 of new cells to place with every other cell locked,
and the detailed route of the 20 nets took a few seconds. The whole stage took
34 s at four threads, and the GDS merge about 1.5 minutes more.

With nothing to mend
--------------------

On the layout of the same commit, built with the global-route repair, the
stage found one hold end at 3.9 ps, under the 4.4 ps margin, and mended it
with one delay cell and two rerouted nets (hold +4.7 ps after). On the routed
layout of commit 223c41e, whose worst hold end at FF read +13.2 ps, it found
nothing to mend and wrote the layout unchanged: its database, DEF, netlist
and SPEF were byte-equal to its input's, and its GDS differed only in the
time stamps.

Timing triage after the ECO
---------------------------

The flow's triage of the trial layout after the ECO stage (``scripts/timing_triage.py`` on the stage's
path reports), the worst groups and the three worst setup paths at SS:

::

   Setup at SS
   class                 start unit                     end unit                                  endpoints  worst slack (ps)
   crossing              scan_en                        u_regs.u_status_gate                              1             27.81
   crossing              scan_en                        u_regs                                          298             28.30
   crossing              scan_en                        u_regs.u_status_req_sync                          1             32.25
   input                 scan_en                        u_datapath.u_window_fetch.u_quarter_gate          1             51.03
   input                 scan_en                        u_datapath.u_interp_v.u_window_gate               1             52.53
   input                 scan_en                        u_datapath.u_row_align.u_align_gate               1             52.54
   register to register  u_level_seq                    u_level_seq                                      27             53.09
   input                 scan_en                        u_ref_loader.u_beat_gate                          1             54.18
   input                 scan_en                        u_datapath.u_window_fetch.u_full_gate             1             56.53
   input                 scan_en                        u_datapath.u_window_fetch.u_half_gate             1             58.91
   register to register  u_level_seq                    u_level_seq.u_rz_rotator                         13             62.43
   register to register  u_level_seq.u_rz_rotator       u_level_seq.u_rz_rotator                          4             66.59
   register to register  u_datapath.u_rate_table        u_datapath.u_rate_table                           3             67.94
   input                 scan_en                        u_datapath.u_interp_v.u_lane_gate                 1             69.04

   Hold at FF
   class                 start unit                        end unit                          endpoints  worst slack (ps)
   register to register  u_datapath.u_row_align            u_datapath.u_interp_h                    11              4.79
   input                 cu_data                           u_cu_loader                              72              5.00
   scan link             u_regs                            u_regs.u_status_req_sync                  1              5.75
   register to register  u_cu_loader                       u_cu_loader                              53              6.27
   input                 ref_data                          u_ref_loader                              6              6.47
   register to register  u_datapath.u_interp_h             u_datapath.u_interp_v                    26              6.62
   register to register  u_datapath.u_sad_cost             u_datapath.u_sad_cost                    13              6.64
   scan link             u_datapath.u_window_fetch         u_datapath.u_window_fetch                12              6.93

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_regs.u_status_gate.u_cell
             (rising edge-triggered flip-flop clocked by reg_clk)
   Path Group: path delay
    471.50  766.68 ^ input external delay
      0.00  766.68 ^ scan_en (in)
     23.95  790.63 ^ input213/Y (BUFx12f_ASAP7_75t_SL)
     29.44  820.07 ^ rebuffer4340/Y (BUFx10_ASAP7_75t_SL)
     12.37  832.44 v rebuffer7450/Y (INVx11_ASAP7_75t_SL)
     15.52  847.96 ^ rebuffer7453/Y (INVx11_ASAP7_75t_SL)
      1.00  848.96 ^ u_regs.u_status_gate.u_cell/SE (ICGx1_ASAP7_75t_R)
            848.96   data arrival time
    943.00  943.00   max_delay
    -66.23  876.77   library setup time
           -848.96   data arrival time
             27.81   slack (MET)

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_regs.live_rates[247]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by reg_clk)
   Path Group: path delay
    471.50  766.06 v input external delay
      0.00  766.06 v scan_en (in)
     25.06  791.12 v input213/Y (BUFx12f_ASAP7_75t_SL)
     16.18  807.30 ^ rebuffer3324/Y (INVx11_ASAP7_75t_SL)
     15.49  822.79 v rebuffer7283/Y (INVx3_ASAP7_75t_SL)
     16.72  839.51 ^ rebuffer7331/Y (INVx3_ASAP7_75t_SL)
     21.25  860.76 ^ rebuffer4542/Y (BUFx12f_ASAP7_75t_SL)
     11.57  872.32 v rebuffer7335/Y (INVx6_ASAP7_75t_SL)
      1.28  873.60 v u_regs.live_rates[247]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
            873.60   data arrival time
    943.00  943.00   max_delay
    -41.10  901.90   library setup time
           -873.60   data arrival time
             28.30   slack (MET)

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_regs.live_rates[39]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by reg_clk)
   Path Group: path delay
    471.50  766.06 v input external delay
      0.00  766.06 v scan_en (in)
     25.06  791.12 v input213/Y (BUFx12f_ASAP7_75t_SL)
     16.18  807.30 ^ rebuffer3324/Y (INVx11_ASAP7_75t_SL)
     23.90  831.19 ^ rebuffer4103/Y (BUFx6f_ASAP7_75t_SL)
     12.82  844.01 v rebuffer7284/Y (INVx4_ASAP7_75t_SL)
     27.57  871.58 v rebuffer4729/Y (BUFx3_ASAP7_75t_SL)
      0.64  872.22 v u_regs.live_rates[39]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
            872.22   data arrival time
    943.00  943.00   max_delay
    -42.42  900.58   library setup time
           -872.22   data arrival time
             28.36   slack (MET)


Not checked
-----------

- Sign-off was not run on the trial's layout; its figures above are the
  flow's, from the router's own extraction, which read 2.4 to 2.6 ps more
  hold at FF than sign-off on the layouts where both were run.
- The stage times the flow's constraints only, in which the test pins are
  free. A hold miss that only mode ``shift`` sees, through its own port
  budgets, is left to sign-off.
- A repair for a slew, capacitance or fanout limit alone, with no timing
  miss, has not been exercised, since no layout broke a limit.
- The router never stopped with DRT-1231 (a pin without an access point), so
  the stage has no retry for it.
