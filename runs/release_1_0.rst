Release 1.0
===========

Release 1.0 of Awka-AME is commit 2142a21. A fresh clone of that commit,
beside the locked limits, was built and signed off with three commands, in
this order, at eight threads:

::

   make signoff
   signoff run signoff/ame.toml --release --out build/signoff/release -j 8
   make handoff

``make signoff`` removed the build, ran the flow from synthesis to GDS with
the ECO stage and the pictures, built the hand-off views, ran the project's
own checks and then the whole sign-off. It took 44 minutes, nine of them to
the views and checks.

make signoff
------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        36 of 36 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_full_candidate_cycles=320 bench_cu_cycles=20207 synth_cells=44939 die_area_um2=34169 core_area_um2=32559 cell_area_um2=8065.1 wire_length_um=3.5747e+05 power_mw=87.327 period_ns=0.943 setup_slack_ns=0.058745 hold_slack_ns=0.004027 timed_endpoints=42308 exceptions=18 excepted_endpoints=1740 max_delays_ns=5.943
   SIGNOFF PASS ame: 31 passed; not applicable: frozen, antenna, levels

The clone rebuilt the same layout as the closure run: the views were
byte-equal to the committed ones (``rebuilt``), and every recorded figure
agreed with ``runs/signoff.csv``. The own checks before it passed, and the
placed netlist was proved equal to the RTL (``make equiv``):

::

   check: no unconstrained endpoint
   check-scan: PASS in 2 s, log in build/checks/scan.log
   check-reset-x: PASS in 1 s, log in build/checks/reset_x.log
   check-reset-x-routed: PASS in 1 s, log in build/checks/reset_x_routed.log
   insertion: PASS, 10037 clock pins, latest 288.1 ps, limit 350 ps, 76 unused spare flops left out
   check-vt: PASS, SLVT 9.0% of 50,813 cells, limit 35%

signoff --release
-----------------

The release run took 40 minutes on the same build. It holds the release
bars, under which nothing may stand open:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  faults       1 of 1 items passed, 96 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_full_candidate_cycles=320 bench_cu_cycles=20207 synth_cells=44939 die_area_um2=34169 core_area_um2=32559 cell_area_um2=8065.1 wire_length_um=3.5747e+05 power_mw=87.327 period_ns=0.943 setup_slack_ns=0.058745 hold_slack_ns=0.004027 timed_endpoints=42308 exceptions=18 excepted_endpoints=1740 max_delays_ns=5.943
   SIGNOFF PASS ame: 31 passed; not applicable: frozen, antenna, levels

No check failed, and ``frozen``, ``antenna`` and ``levels`` had nothing to
judge: the configuration freezes nothing, the kit states no antenna rules,
and the block holds no hardened block.

make handoff
------------

``make signoff`` had already built the views, so ``make handoff`` found
every step up to date, exited 0 in 8 s, and left
``build/ame/handoff`` holding the GDS, LEF, netlist, SPEF, both Liberty
models and block SDCs, and the timing reports of both modes. The LEF and the
Liberty models were byte-equal to the committed ones in ``views/``, and the
model check read:

::

   compare: SS worst difference -1.22 ps (reg_ack setup)
   compare: FF worst difference -1.57 ps (reg_rdata[24] setup)
   compare: PASS, every held port within 5 ps of the flat timing

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - setup slack, func, SS / TT / FF
     - +58.7 / +211.4 / +266.4 ps
   * - hold slack, func, SS / TT / FF
     - +19.5 / +10.7 / +4.0 ps
   * - setup slack, shift, SS
     - +762.1 ps
   * - clock insertion at SS, latest
     - 288.1 ps
   * - placed cells (sign-off's count, taps included)
     - 50,813, of which 988 spare cells
   * - hold cells
     - 359
   * - utilisation
     - 52.4%
   * - die
     - 225.18 x 151.74 um (34,169 um2)
   * - power at TT, of which SRAMs (estimates)
     - 87.3 mW, 66.7 mW
   * - static IR drop (estimate)
     - 0.34%
   * - full-level candidate
     - 320 cycles
   * - coverage, mutants
     - 98.7% lines, 97.9% branches; 27 of 30, 17 of 20
   * - timing models against the flat port timing
     - within 1.6 ps at SS and FF

Timing triage
-------------

The flow's triage of the released layout (``scripts/timing_triage.py`` on the stage's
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


Not checked
-----------

The release carries the open items that the README lists. The SRAM timing,
power and IR figures are estimates, since the SRAMs have typical-only views
and no characterised power.
