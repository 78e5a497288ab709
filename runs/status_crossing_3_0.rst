Release 3.0 with the status crossing mended
===========================================

Release 3.0 as first signed off (commit 9dcdb36) returned status and
counters from before a reset for longer than the interface's age bound of
16 ``clk`` and 4 ``reg_clk`` cycles (33.3 ns at 833 ps). The crossing is
mended in a third RTL patch of 3.0, and the block was laid out again from
synthesis with the flow and settings of 3.0. This record gives the cause,
the mend, the tests, the layout run and the sign-off of the new layout.

Cause
-----

The status crossing is a toggle handshake. The core loads its held copy
(``status_hold``) and toggles ``status_req`` each time the acknowledge comes
back, and the register side captures the copy on each toggle that it sees.

- **Core reset.** Both sides' handshake flops took their domain's reset, and
  the core held off its first load for 32 cycles after the reset so that a
  capture started before the reset could finish. The core sent nothing while
  in reset, so the register side kept the values from before the reset
  through the whole reset and for 35 to 42 ns after it. The hold-off alone
  also put ``STATUS`` bit 1 out of the bound after the snapshot was loaded
  again.
- **Register reset.** The acknowledge was held at 0 through the register
  reset, so the core loaded its copy once and kept it. The register side's
  first capture after the reset took that copy, and reads in the sixth to
  eighth cycle after the reset returned the count from when the reset began.

Mend
----

``compact/rtl/03_status_crossing.patch`` changes ``ame_regs`` of 3.0 only:

- The core's side of the handshake has no reset. Its request is the inverse
  of the acknowledge it sees, which is the same toggle handshake written so
  that an unknown request resolves as soon as the acknowledge is known. The
  handshake keeps running through a core reset, so the cleared counters and
  ``STATUS`` bits reach the register side within the bound, and the 32-cycle
  hold-off is gone, because nothing interrupts the handshake any more.
- The register side's request synchroniser has no reset, and a flag that the
  register reset sets makes the first toggle after the reset acknowledged
  without a capture. The copy that the core held through the register reset
  is therefore never read. Reads in the first four cycles return 0, the
  register side's reset value, and the capture in the fourth cycle takes a
  copy loaded after the reset.
- The register reset still defines the handshake at power-up, so both
  resets must act with both clocks running, as the integration notes
  already require. The four-state reset run passes on the RTL and on the
  routed netlist, and a scratch copy of it that releases both resets three
  cycles after they act also passed on the RTL.

The netlist loses the five flops of the hold-off counter and gains the flag,
so chains 0 to 6 hold 1,190 flops each (1,190 and 1,191 before) and chain 7
holds 744 (743).

Tests
-----

The 3.0 testbench reads ``CU_COUNT`` and ``STATUS`` back to back through a
core reset of 200 cycles and through a register reset held over a cost beat,
with an age checker on every ``CU_COUNT`` read of the two runs (testbench
guide, section "Status reads through resets in 3.0"). All 12 runs pass on
the mended RTL. On the RTL without the mend both runs fail, which ``make
compact-status-bench-fails`` repeats::

    BENCH FAIL: core reset: read 5, CU_COUNT at 55796.700 ns, requested 38.175 ns after the clear, returned 1, expected 0 late in the reset
    BENCH FAIL: register reset: read 3, CU_COUNT at 54091.700 ns in cycle 4 after the reset, returned 6, the count before the reset; expected 7

After a register reset, reads in cycles 0 to 3 returned 0 and every read
from cycle 4 on the new count, at ``clk`` periods of 0.7, 0.943 and 2.0 ns.

Layout run
----------

``make compact-gds`` at eight threads ran every stage from synthesis, in
about seven minutes. The flow's figures:

::

   place: 47216 cells, 9156 flops, 7.9% SLVT
   groute: slow setup 16.5 tns 0.0, hold 18.7 tns 0.0, fast setup 154.6 tns 0.0, hold 4.9 tns 0.0 ps
   route: slow setup 21.5 tns 0.0, hold 7.2 tns 0.0, fast setup 164.4 tns 0.0, hold -2.7 tns -2.7 ps
   area: slow setup 21.6 tns 0.0, hold 7.9 tns 0.0, fast setup 165.3 tns 0.0, hold 5.4 tns 0.0 ps

The route stage's hold figure comes from the router's own extraction; the
post-route stages time on sign-off's.

The first run failed ``make compact-hold-margin``: the worst difference was
8.31 ps, at ``u_half_bank1.u_macro/wd_in[35]`` (flow +55.02, sign-off
+46.71 ps), against the margin of 2.5 ps. The last post-route stage had
repaired one end, so the final layout's SPEF was that stage's report, which
the router extracts itself, and no stage times on it. The check's flow side
now reads the final layout on sign-off's extraction wherever the stages time
on it (``flow/eco.mk``). The router's timer then read at most 3.02 ps more
hold slack than sign-off, in mode shift at ``u_ref_loader.beat_count[6]``
(+41.83 against +38.81 ps), where the released layout gave 1.25 ps. The
cause of that timer difference at ends with about 40 ps of slack was not
traced. ``HOLD_STAGE_MARGIN`` went from 2.5 to 4.5 ps, and the rerun of the
post-route stages added four delay cells, three in mode shift and one in
func:

::

   hold_shift: 3 cells added (3 HB1xp67_ASAP7_75t_L), 0 resized, 0 moved, 0 removed
   hold_func: 1 cells added (1 HB1xp67_ASAP7_75t_L), 0 resized, 0 moved, 0 removed
   eco: nothing misses, so nothing was changed and the outputs are the layout as read
   hold_margin: 27563 ends, flow less sign-off: worst +3.02 ps, 99.9th percentile +2.59, 99th +0.88, mean -0.49, least -98.01
   hold_margin: PASS, the stages' margin of 4.5 ps covers the 4.1 ps that the worst difference and an allowance of 1.0 ps need

Sign-off
--------

``signoff run signoff/ame_compact.toml --record`` on the new layout (run
``so_c2``) passed every check against the locked limits, the outline goal and
the exact ``cu_cycles`` included, with the views of this layout in
``views/3.0``::

   figures: bench_full_candidate_cycles=320 bench_cu_cycles=20136 bench_exit_off_cycle_spread=0
            synth_cells=42569 die_area_um2=33198 core_area_um2=31611 cell_area_um2=7588.6
            wire_length_um=3.5445e+05 power_mw=66.516 setup_slack_ns=0.026735 hold_slack_ns=0.004056
   SIGNOFF PASS ame_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its rows in ``runs/signoff.csv`` replace those of ``so_c1``. The own checks
of 3.0 passed on the same layout: ``make compact-all`` (with the hold margin
above), ``compact-timing``, ``compact-power``, ``gate-compact-bench-fails``,
``loader-bench`` and its faults, ``window-cost-check`` and
``compact-status-bench-fails``. The models and arrival come from the hand-off
files of ``make compact-all``.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``so_c1``, commit 9dcdb36)
     - after (``so_c2``)
   * - setup, func, SS / TT / FF
     - +23.0 / +118.0 / +167.5 ps
     - +26.7 / +124.8 / +169.2 ps
   * - hold, func, SS / TT / FF
     - +18.5 / +10.0 / +4.5 ps
     - +24.5 / +13.1 / +4.1 ps
   * - shift: setup at SS, hold at FF
     - +670.2 / +3.9 ps
     - +683.5 / +4.1 ps
   * - cost loop setup at SS (``make compact-timing``)
     - +54.2 ps
     - +36.2 ps
   * - power at TT on the workload
     - 66.44 mW
     - 66.52 mW (own run 66.33 mW)
   * - mean ``clk`` arrival at the port registers, SS / FF
     - 254.7 / 160.5 ps
     - 257.7 / 161.4 ps (1.x: 256.9 / 160.7)
   * - mean ``reg_clk`` arrival, SS / FF
     - 173.9 / 105.5 ps
     - 178.1 / 108.6 ps
   * - port-register skew at SS
     - 11.7 ps
     - 11.3 ps
   * - models against flat timing
     - within 2.3 ps
     - within 1.4 ps (``reg_addr[5]`` setup)
   * - synthesized cells, cells counted by ``check-vt``, SLVT
     - 42,728, 48,923, 10.8%
     - 42,569, 48,140, 11.4%
   * - utilisation, placed / routed
     - 52.14% / 52.62%
     - 52.11% / 52.51%
   * - IR drop VDD / VSS
     - 0.21% / 0.23%
     - 0.21% / 0.24%
   * - coverage lines / branches, mutants
     - 98.7% / 97.9%, 28 of 30 and 17 of 20
     - 98.7% / 97.9%, 28 of 30 and 17 of 20
   * - scan chains 0 to 6, chain 7
     - 1,190 and 1,191, 743
     - 1,190 each, 744

The five surviving mutants are the released ones in ``ame_level_seq`` and
``ame_interp_v``. The cost loop lost 18 ps of its margin and the routed
utilisation sits 0.01% above the bottom of its range of 52.5% to 53%. Both follow from the
new synthesis and placement, and neither was traced further.

Not checked
-----------

- The age of the other counters and of ``STATUS`` bit 0 through a reset. The
  testbench checks ``CU_COUNT`` for age, and ``STATUS`` bits 1 and 2 only in
  the core reset case.
- The cause of the 3.02 ps difference between the router's timer and
  sign-off's on the same parasitics in mode shift.
- ECOs of the earlier 3.0 layout: none was made, so no ECO script is left
  for it.
