Whole sign-off of the closure layout
====================================

The layout that the flow of commit fc3cbc0 builds (scan chains stitched along
the clock tree, the 4.4 ps hold margin with delay cells, spare cells and the
ECO stage) was run through the whole sign-off with ``signoff run
signoff/ame.toml --record`` on eight jobs, after ``make gds handoff`` and the
project's own checks. It took about 43 minutes and renewed ``runs/signoff.csv``.

::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed, 1130 s
   PASS  goals        3 of 3 items passed
   figures: ... cell_area_um2=8065.1 wire_length_um=3.5747e+05 power_mw=87.327 period_ns=0.943 setup_slack_ns=0.058745 hold_slack_ns=0.004027 ...
   SIGNOFF PASS ame: 30 passed; not applicable: frozen, antenna, levels, record

``rebuilt`` compared the committed views with those just built, and
``structure`` passed with the 988 spare cells in the netlist and no entry
for them in the configuration. The goals on ``die_area_um2`` and
``bench_full_candidate_cycles`` passed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - layout of commit 223c41e
     - this layout
   * - setup slack, func, SS / TT / FF (ps)
     - +40.9 / +183.1 / +243.5
     - +58.7 / +211.4 / +266.4
   * - hold slack, func, SS / TT / FF (ps)
     - +29.4 / +19.5 / +12.4
     - +19.5 / +10.7 / +4.0
   * - setup slack, shift, SS (ps)
     - +788.6
     - +762.1
   * - placed cells (sign-off's count, taps included)
     - 54,925
     - 50,813
   * - standard-cell area (um2)
     - 8,352
     - 8,065
   * - utilisation
     - 53.3%
     - 52.4%
   * - wire length (um)
     - 353,099
     - 357,470
   * - clock latency, skew, port skew (ps)
     - 256.2, 19.8, 8.4
     - 257.0, 22.9, 8.7
   * - power at TT, of which SRAMs (mW)
     - 87.4, 66.7
     - 87.3, 66.7
   * - static IR drop
     - 0.34%
     - 0.34%

The hold margin held: the flow read +4.7 ps at FF after the ECO stage, and
sign-off +4.0 ps. The own checks passed on the same layout: scan shift through
all eight chains, the four-state reset run on the RTL and on the routed
netlist, insertion (latest 288.1 ps against 350 ps, 76 unused spare flops left
out) and the SLVT share (9.0%).

Timing triage
-------------

The flow's triage of the layout (``scripts/timing_triage.py`` on the stage's
path reports, after the ECO stage), the worst groups and the three worst setup paths at SS:

::

   Setup at SS
   class                 start unit                     end unit                                  endpoints  worst slack (ps)
   crossing              scan_en                        u_regs.u_status_gate                              1             26.98
   crossing              scan_en                        u_regs                                          298             27.51
   crossing              scan_en                        u_regs.u_status_req_sync                          1             31.42
   input                 scan_en                        u_datapath.u_window_fetch.u_quarter_gate          1             50.48
   input                 scan_en                        u_datapath.u_interp_v.u_window_gate               1             51.99
   input                 scan_en                        u_datapath.u_row_align.u_align_gate               1             51.99
   register to register  u_level_seq                    u_level_seq                                      27             52.89
   input                 scan_en                        u_ref_loader.u_beat_gate                          1             53.07
   input                 scan_en                        u_datapath.u_window_fetch.u_full_gate             1             56.23
   input                 scan_en                        u_datapath.u_window_fetch.u_half_gate             1             58.38
   register to register  u_level_seq                    u_level_seq.u_rz_rotator                         13             63.40
   register to register  u_level_seq.u_rz_rotator       u_level_seq.u_rz_rotator                          4             67.17
   register to register  u_datapath.u_interp_v          u_datapath.u_sad_cost                             5             68.48
   input                 scan_en                        u_datapath.u_interp_h.u_lane_gate                 1             68.52

   Hold at FF
   class                 start unit                        end unit                          endpoints  worst slack (ps)
   register to register  u_datapath.u_row_align            u_datapath.u_interp_h                    11              4.67
   input                 cu_data                           u_cu_loader                              73              5.15
   scan link             u_regs                            u_regs.u_status_req_sync                  1              5.40
   register to register  u_datapath.u_sad_cost             u_datapath.u_sad_cost                    13              6.42
   register to register  u_datapath.u_interp_h             u_datapath.u_interp_v                    26              6.54
   register to register  u_cu_loader                       u_cu_loader                              50              6.61
   scan link             u_datapath.u_window_fetch         u_datapath.u_window_fetch                12              6.95
   SRAM write            u_datapath.u_window_fetch         u_win_bank1                               7              7.05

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
           -849.80   data arrival time
             26.98   slack (MET)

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
     20.21  883.37 v rebuffer3029/Y (BUFx3_ASAP7_75t_SL)
      0.18  883.55 v u_regs.status_copy[153]$_DFF_P_/SE (SDFHx4_ASAP7_75t_L)
            883.55   data arrival time
    943.00  943.00   max_delay
    -31.81  911.19   library setup time
           -883.55   data arrival time
             27.63   slack (MET)
   timing_triage: wrote /tmp/final_triage.rst

