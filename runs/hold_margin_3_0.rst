Hold margin of the 3.0 post-route stages
========================================

The first full pass of 3.0 failed hold at FF by 0.2 ps at one end, from
``u_ref_loader.u_quarter_decimator.out_samples[28]`` to
``u_quarter_bank1.u_macro/wdata_in[60]``, where the post-route hold stages had
read +4.9 ps. The stages' margin was raised from 4.4 to 6.0 ps for that end
without a traced cause. This record traces it, fixes it in the flow and sets
the margin from the difference over every hold end of both modes at FF.

Every figure below is at FF. Sign-off's parasitics come from
``signoff run signoff/ame_compact.toml --only slack,electrical`` on the layout
named. The post-route stages rerun from ``make compact-gds`` at eight threads.

Cause
-----

Both extractions use the platform's ``rcx_patterns.rules`` with its only
model and the same via resistances (17.2, 11.8, 8.2 and 6.3 ohm a cut from V1
to V9), so corner, rules and vias are not the cause. Sign-off's SS, TT and FF
parasitics are one file. The post-route stages extracted with the router's own
extractor, and sign-off extracts with OpenROAD's. Timed in one timer (OpenROAD,
the flow's FF libraries and the func constraints), the two files put the
register file's gated write clock 3.8 ps apart and the launch 1.0 ps apart:

::

   flow's extraction:  u_quarter_bank1_u_macro_clock_tap/A  91.763   .../wclk 146.347   QN 186.507   slack 29.446
   sign-off's:         u_quarter_bank1_u_macro_clock_tap/A  94.527   .../wclk 150.157   QN 185.499   slack 24.285

Replacing one net at a time in sign-off's file by the flow's version of it
splits the 3.8 ps over three nets of the memory clock path:

.. list-table::
   :header-rows: 1

   * - net
     - flow's extraction: C, R, resistors
     - sign-off's: C (coupling), R, resistors
     - write clock earlier with the flow's net
   * - ``clk_memory_root_net``, a 122.7 um M7 wire from the south edge
     - 17.62 fF, 1,834.6 ohm, 39
     - 18.50 fF (0.64), 1,839.9 ohm, 8
     - 1.93 ps
   * - ``clk_memory_trunk_net``, the memory trunk
     - 39.09 fF, 4,370.0 ohm, 106
     - 38.59 fF (9.34), 4,406.7 ohm, 47
     - 1.03 ps
   * - the write gate's output into the macro's ``wclk``
     - 0.374 fF, 92.4 ohm, 3
     - 0.338 fF (0.176), 94.6 ohm, 3
     - 0.86 ps
   * - ``u_quarter_bank1_u_macro_clock_tap_net``
     - 0.181 fF, 139.9 ohm, 4
     - 0.155 fF (0.020), 143.4 ohm, 4
     - 0.00 ps

The router's extractor cuts every wire into resistors of 50 ohm at most and
spreads its capacitance along them. Sign-off's makes one resistor of each
wire (1,535 ohm for the M7 run) with its capacitance at both ends, and reads
0.88 fF (5%) more on the root net. Cutting sign-off's long resistors into
50 ohm pieces moved the write clock by only 0.35 ps, so most of the root net's
share is its capacitance, which loads the root buffer (16.96 to 17.75 ps) and
slows its wire (17.21 to 18.08 ps). On the gate's short net sign-off also
couples the macro pin to its neighbours ``ren_in`` and ``rclk``, 96 nm away.
Removing those couplings moved the clock by 0.1 ps. The rest comes from
where the net's 0.34 to 0.37 fF sits. Sign-off's extraction leaves 0.010 fF
on the gate's side of the net and the flow's 0.029 fF, and the timer's
reduction of the gate's load changes step between them. With sign-off's
resistors, all the wire capacitance at the macro pin gives a gate delay of
25.09 ps and all of it at the gate 24.25 ps, although a load nearer the gate
should make it slower. The flow's capacitances on sign-off's resistors give
24.25 ps.

The end was not alone. Over every end, the stages' figure (the router's timer
on its own extraction) read up to 8.7 ps more hold slack than sign-off, at
the half banks' inputs, which had slack to spare. The router's timer on
sign-off's own file reads at most 1.4 ps more than sign-off, so about 7 ps of
that is extraction.

Fix
---

``ECO_SIGNOFF_PARASITICS = 1`` in ``compact/settings.mk`` has each post-route
stage of 3.0 (area recovery, hold in shift, hold in func, and the last repair)
time its input on parasitics that ``flow/handoff_extract.tcl`` extracts from
the stage's DEF with OpenROAD. That script already gives the hand-off views
sign-off's parasitics, and on this layout its file equals sign-off's FF file
byte for byte. ``flow/eco.tcl`` reads that file in place of its own
extraction when the stage is given one. The route stage's report and a
stage's report after it has repaired still use the router's extraction.

With sign-off's parasitics, the area stage found the end at +1.30 ps and
padded it with the general margin of 4.4 ps (three HB1 delay cells in place
of the four of the first pass). The hold stages then found nothing under
their margin of 2.5 ps, and the stage's file of the final layout equals
sign-off's.

Margin
------

``make compact-hold-margin`` times every endpoint at FF in both modes, in the
router's timer on the final layout's parasitics (as the stages read it) and in
OpenROAD's timer on parasitics extracted as sign-off extracts them, one corner
a session, and holds ``HOLD_STAGE_MARGIN`` to the worst difference plus an
allowance of 1.0 ps. The allowance covers the timing models, which read
within 0.73 ps of the flat timing. It writes its report into
``build/ame_compact/hold_margin/``. On the layout before the fix::

   hold_margin: func, flow less sign-off: worst +8.66 ps, 99.9th percentile +6.46, mean +0.54
   hold_margin: shift, flow less sign-off: worst +6.19 ps, 99.9th percentile +4.03, mean -0.69
   hold_margin:   +8.66 ps func u_half_bank1.u_macro/wd_in[45] (flow +91.54, sign-off +82.88)
   hold_margin: FAIL, the stages' margin of 6.0 ps is under the 9.7 ps that the worst difference and an allowance of 1.0 ps need

After it::

   hold_margin: func, flow less sign-off: worst +1.04 ps, 99.9th percentile +0.97, mean -0.08
   hold_margin: shift, flow less sign-off: worst +1.25 ps, 99.9th percentile +1.19, mean -1.21
   hold_margin:   +1.25 ps shift u_cu_loader.draining$_DFFE_PP_/D (flow +28.35, sign-off +27.11)
   hold_margin: PASS, the stages' margin of 2.5 ps covers the 2.3 ps that the worst difference and an allowance of 1.0 ps need

The margin of 2.5 ps was set from the router's timer on sign-off's file of the
earlier layout (1.43 ps at worst, in shift), ahead of the rerun.
``make compact-hold-margin-fails`` scales the capacitance of
``u_quarter_bank1_u_macro_clock_tap_net`` by 400 in a copy of sign-off's
file, and the check then fails at that memory's inputs (+22.0 ps,
``hold_margin: FAIL ... 23.1 ps``). A missing slack file fails too.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (margin 6.0 ps)
     - after (margin 2.5 ps)
   * - the end, stages' figure / sign-off's, without hold cells
     - +4.9 / -0.2 ps
     - +1.30 in the area stage, as sign-off's file reads it
   * - the end on the final layout, stages' figure / sign-off's
     - +29.50 / +24.28 ps
     - +26.38 / +25.47 ps
   * - write gate's net into ``wclk``, flow / sign-off
     - 0.374 fF, 92.4 ohm / 0.338 fF, 94.6 ohm
     - 0.338 fF, 94.6 ohm in both
   * - ``clk_memory_root_net``, flow / sign-off
     - 17.62 fF, 1,834.6 ohm / 18.50 fF, 1,839.9 ohm
     - 18.53 fF, 1,839.9 ohm in both
   * - flow less sign-off over 27,586 ends: worst, 99.9th percentile, mean
     - +8.66, +6.36, +0.17 ps
     - +1.25, +1.12, -0.42 ps
   * - margin the measurement asks for (worst and 1.0 ps)
     - 9.7 ps
     - 2.3 ps
   * - hold cells added after routing
     - 4 HB1
     - 3 HB1
   * - sign-off setup at SS / hold at FF
     - +17.99 / +4.05 ps
     - +18.51 / +5.15 ps

Other releases
--------------

Only ``compact/settings.mk`` sets ``ECO_SIGNOFF_PARASITICS``, and without it
the make rules add no extraction, no file and no setting to a stage's inputs,
and ``flow/eco.tcl`` extracts as before. The changed ``flow/eco.tcl`` still
makes the post-route stages of the other releases run once more. Run with the
option unset, the 3.0 stages gave the same final parasitics byte for byte as
the first pass. ``make gds`` and ``make lp-gds`` rebuilt 1.0 and 2.2 from synthesis with the
changed scripts (3 and 4 minutes), and the final DEF, netlist, SPEF and GDS of
each equal their recorded digests.

Not checked
-----------

- 1.1, 2.0 and 2.1 were not rebuilt against their digests, nor the chain
  records and views of 1.0 and 2.2. Their stage rules were read with ``make -p`` and take no new
  setting or file.
- Only ``slack`` and ``electrical`` of sign-off were run on the new layout, not
  a whole run. Routing, DRC, power and the own checks of 3.0 were not rerun.
- The comparison covers ends that both timers report. Ends where the stages
  read less slack than sign-off (down to -83 ps, in shift) do not set the
  margin.
- Why the timer's gate delay steps with 0.01 to 0.03 fF at the gate was not
  traced inside the timer. Both extractions now give the same file, so the
  stages and sign-off take the same step.
- The margin must be measured again on the final layout, once the clock tree
  and loader changes of 3.0 land.
