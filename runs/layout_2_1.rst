Release 2.1 layout
==================

Release 2.1 was taken from synthesis to GDS by ``make lp-all`` with the
settings in ``lp/settings.mk``, after the thirteen clock tree runs of the
record "Release 2.1 clock tree". Synthesis gave 47,690 cells against 45,847
for 2.0 (15,584 against 15,474 um2): the new gates are few, but without the
load conditions inside ``low_half`` and the line stores, synthesis built the
write decode of those stores from more, smaller cells.

Figures of the flow on the final layout:

::

   groute: slow setup 13.9 tns 0.0, hold 18.4 tns 0.0, fast setup 167.5 tns 0.0, hold 4.8 tns 0.0 ps
   route: slow setup 18.5 tns 0.0, hold 18.7 tns 0.0, fast setup 170.9 tns 0.0, hold 3.5 tns 0.0 ps
   hold_shift: 2 cells added (2 HB1xp67_ASAP7_75t_L), 0 resized, 0 moved, 0 removed
   eco: slow setup 18.5 tns 0.0, hold 18.7 tns 0.0, fast setup 170.9 tns 0.0, hold 5.3 tns 0.0 ps
   eco: 53419 cells, 9.6% SLVT, 52.9% utilisation

Global routing had no overflow (13.9% of the resources used), and detailed
routing ended with no violation. Hold repair after routing added 2 delay
cells in shift mode, against 98 on the layout of run 7, whose memories led
the registers by less. The post-route power recovery (``ECO_RECOVER_POWER``)
took its change back, because it cost slack below the 10 ps margin, so the
stage left the layout as routed.

The whole sign-off run of ``signoff/ame_1200_lp.toml`` on this layout passed
every check but ``record``, which wanted a row of ``runs/signoff.csv`` for the
level; a run with ``--record`` then wrote it (record "Release 2.1"). From the
first run:

::

   setup/func/SS | 0.024162 ns (at least 0), u_level_seq.round_kind[1]$_DFFE_PP_/QN to u_level_seq.a_v0y[15]$_DFFE_PP_/D
   hold/func/FF | 0.00227 ns (at least 0), cu_data[27] to u_cu_loader.beat[27]$_DFF_P_/D
   total | 66.55 mW on the run test=workload, mode func, corner TT
   drop/VDD | 0.22843 % (at most 2), 1.6 mV at clk_root (113.4, 2.43)
   port_skew/func/SS/clk | 0.013157 ns (at most 0.04165), u_result_out.res_data[58]$_DFFE_PP_/CLK at 0.2428, mean 0.256
   all | 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control | 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - setup at SS, TT and FF, func
     - +23.9, +123.5, +166.4 ps
     - +24.2, +129.6, +175.8 ps
   * - hold at FF, func and shift
     - +3.8, +3.8 ps
     - +2.3, +2.3 ps
   * - power at TT on the workload
     - 99.2 mW
     - 66.5 mW
   * - mean ``clk`` arrival at the port registers, SS and FF
     - 288.1, 181.0 ps
     - 255.9, 167.9 ps (1.x: 256.9, 160.7)
   * - latest clock pin at SS
     - 319.4 ps
     - 287.9 ps
   * - placed cells, utilisation
     - 51,899, 52.64%
     - 53,621, 52.92%
   * - SLVT share
     - 12.2%
     - 9.5%
   * - static IR drop
     - 0.38%
     - 0.23%

One of the mutants that survived lies in the new RTL: the test enable of
``u_win_bank1.u_clock_gate`` inverted, which holds that gate open in mode
func. No port shows it, and the gate testbench, which fails on it, watches
the gates by names inside the design that sign-off's flattened mutant runs
lack. ``bench/ame_macro_clock_tb.sv`` was added for it: the released
testbench with a check bound into each memory model that the memory is
clocked only at an edge at which it is enabled, run as an extra bench of the
sign-off. It fails every run with the half banks' gates held open
(``make macro-clock-bench-fails``).

With the extra bench, ``signoff run signoff/ame_1200_lp.toml --only
coverage,mutants`` caught that mutant, and the score rose to 28 of 30
(93.3%), 17 of 20 (85%) in control logic. Lines and branches stay at 98.7%
and 97.9%. The two remaining survivors lie in the level sequencer's RTL of
1.1.
