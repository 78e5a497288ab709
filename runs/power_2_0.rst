Release 2.0 power by group
==========================

The routed 2.0 layout (the fresh-clone build of 23ccbaf, whose files equal
their recorded digests) was measured at TT on the testbench's workload at
833 ps by ``make power``: a simulation of the routed netlist with the
workload's stimulus writes the activity of every net, and OpenROAD reads it
with the extracted parasitics and reports each instance. The total, 99.0 mW,
is 0.2% under sign-off's 99.2 mW, within the stated tolerance of 2%. The whole
report, with the units and the register groups, is ``runs/power_2_0.txt``.

::

   group                                             cells   internal  switching    leakage      total
   macros, kit model                                     9     35.543      0.000      1.160     36.703
   macros, fixed estimates                                                                      38.500
   clock network                                       605      2.840      3.897      0.002      6.740
   registers                                        10,106     12.384      0.616      0.044     13.044
     clock pins, internal                                      11.176
   combinational                                    41,188      1.421      2.496      0.096      4.013
   total                                            51,908     52.189      7.010      1.302     99.000

Three quarters of the power is in the macros. Each of the eleven macro clock
pins draws 3.23 mW from the kit model, because it toggles in every cycle
whatever its chip enable, while the workload reads or writes each macro in
the share of cycles below (68,683 cycles):

====================================  ======  ======  ========
clock pin                             reads   writes  accessed
====================================  ======  ======  ========
``u_win_bank0``, ``u_win_bank1``      57.69%  2.24%   59.93%
``u_win_bank2``, ``u_win_bank3``      53.30%  2.24%   55.53%
``u_half_bank0``, ``u_half_bank1``    11.37%  2.24%   13.61%
``u_cu_buffer``                       13.82%  0.52%   14.34%
``u_quarter_bank0/1``, ``rclk``       5.95%           5.95%
``u_quarter_bank0/1``, ``wclk``               0.56%   0.56%
====================================  ======  ======  ========

Gating every pin to its access share takes the clock-pin part from 35.5 to
9.2 mW, about 26.3 mW, for a total of about 72.7 mW. This confirms the plan's
estimate of 72 to 78 mW. Gating the half banks and the register files alone
would give about 81.1 mW, so the full-window banks and the CU buffer are
gated too.

Of the 24 mW of logic, 11.2 mW is the internal power of the registers' clock
pins. The groups that hold in most cycles are the CU loader's staging stores
and fields (2,000 flops, loading in under 1% of cycles) and the line stores of
the decimators (1,080 flops, 0.1 to 9% of cycles). A gate on each saves its
clock-pin power times its holding share, less about 0.7 uW for the gate:
1.38 mW for ``full_store``, 0.71 mW for the reference loader's half line
store, 0.69 mW for ``half_store``, 0.38 and 0.35 mW for the quarter stores
and 0.26 mW for ``fields``, and 0.08 mW for ``low_half``. The top 30 groups
would save about 6.1 mW together, leaving out the leaf clock wires that
would fall still too.

What the measurement leaves out: the netlist simulation uses cell models
written from the kit's Liberty, because the platform's Verilog models sample
the testbench's inputs differently and the run failed with them; OpenROAD
gives the ungated clock tree the clock's own activity and not the workload's,
which is the same in 2.0, where every clock pin toggles each cycle; the SRAMs
have typical-only views, so the macro figures are estimates.
