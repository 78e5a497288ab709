Design review
=============

The plan was reviewed twice before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
faults that they could show. Each row gives the failing case, its severity,
the fix taken into the specification, and the test or run that covers it.
Bench runs are named by their ``+test`` argument (see the testbench guide).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A translation-only seed (``v0 = v1``) gives ``v1 - v0 = 0``, and a rotator that turns that difference turns nothing, so every rotation-zoom candidate repeats the translation.
     - high
     - The rotator turns the top-right corner's displacement ``(16W + dx, dy)`` and subtracts ``(16W, 0)`` again.
     - model unit tests of the rotator for a zero and a non-zero difference; bench run ``rotation``
   * - 2
     - With the window centred on the CU's top-left sample, a 32x32 CU fetched 24 samples right at quarter resolution reads past the row, and the word address wraps without a flag.
     - high
     - The window is centred on the CU's centre plus the seed. Every level skips a candidate whose fetch would leave the window and replaces an invalid round-0 candidate by the zero pair. The fetch carries an assertion on every row it reads.
     - bench run ``edges``; the assertion is shown firing by a planted fault that disables the check in the sequencer
   * - 3
     - A best cost carried from the half level makes every full-level candidate exit early against a cost of a quarter of the samples, and a best reset to the maximum cannot return to an exact seed.
     - high
     - Each level costs its own starting vectors first and starts from that cost. The half and full levels then cost their own seed, because the coarse levels round it to whole quarter samples and an exact seed off that grid was lost (seen in the model).
     - bench run ``limits`` (exact seed: the result equals the seed, also off the quarter-sample grid)
   * - 4
     - An exit at cycle 2 of a subblock leaves rows 0 to 3 in the interpolator, and the next candidate's rows would be taken as rows 4 to 8.
     - medium
     - Rows carry a candidate tag and the column store and SAD stage drop an abandoned candidate's rows. The fetch stops one cycle after the decision and the next candidate issues in the cycle after.
     - bench run ``limits`` (exits at every row of a subblock); run ``workload`` checks the completed-candidate count against the model
   * - 5
     - A 16x16 CU is one subblock at quarter resolution, where every rotation-zoom candidate is a sub-sample translation that is then passed on as a rotation.
     - medium
     - No rotation-zoom round at a level where the CU is one subblock.
     - bench run ``rotation`` (16x16 CU)
   * - 6
     - With ``reg_rst_n`` low for 10 cycles a gated register write clock never runs, so the configuration keeps its programmed values.
     - high
     - Every clock-gate enable is ORed with its domain's reset.
     - bench runs ``core_reset`` and ``reg_reset`` with read-back of defaults; four-state reset simulation
   * - 7
     - After two commits the request equals the acknowledge, so a core reset leaves the snapshot at its reset values while the registers read the programmed ones.
     - high
     - Four-phase handshake. The core requests the committed copy again after its reset, and a register reset commits the defaults through the same handshake after any transfer in flight.
     - bench runs ``core_reset`` and ``reg_reset``, each after one and after two commits
   * - 8
     - ``rst_n`` falls 100 ps after an edge with ``ref_valid`` and ``ref_ready`` high, ``ref_ready`` stays high for 843 ps, and the source counts a beat that the reset discards.
     - medium
     - Handshake outputs are gated by the domain's reset. The second review's case 3 changed how: the gate is the synchronised reset, a flop output.
     - bench assertion that no transfer moves while a domain's logic is in reset, with resets driven off the clock edge
   * - 9
     - If LANES = 8 placed above about 52,500 cells, the size rule would pick 4 and the figure would become 576 against a goal of 320.
     - high
     - The rule stands. LANES takes only 4 or 8, and the goal follows the value chosen at the trial synthesis.
     - trial synthesis record in the run records
   * - 10
     - A core reset after the vectors beat makes mode decision read the next CU's vectors as a cost, and a reset inside a window shifts every later window.
     - medium
     - Framing marks on the reference and CU streams, loaders that drop beats until the next mark, and a beat-kind bit and sequence number in the results.
     - bench run ``core_reset`` (inside a window, inside a CU, between result beats)
   * - 11
     - The sign-off power of each SRAM is its Liberty power plus the estimate, about 7.3 mW for a 64x64 register file on 234 um2, which needs about 35 via stacks from M9.
     - medium
     - Each macro gets its own M5 to M9 grid sized for that current, and IR is run at the first placed layout.
     - IR run on the first placed layout, in the run records
   * - 12
     - With ``scan_en`` held at 1, clock gates pass no edge in the timer, so the flow leaves gated flops untimed in shift and hold is not repaired.
     - medium
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free, and only the sign-off modes hold them.
     - sign-off hold in mode ``shift`` at FF; scan shift simulation of all eight chains

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - CU ``n+1`` is accepted and window ``n+1`` waits when the core alone is reset. The sources resume with window ``n+1`` but CU ``n+2``, and every later CU is searched in the previous CU's window with no error.
     - high
     - The CU header and the window's first beat carry a sequence number, and the older of a mismatched pair is dropped.
     - bench run ``core_reset``
   * - S2
     - A rotation about the CU's centre is tested as a rotation about its top-left corner, which moves every subblock vector by more than no rotation at all, so the right angle loses.
     - high
     - The rotator moves both vectors so that the vector at the CU's centre stays fixed.
     - model unit test of the centre vector; bench run ``rotation``
   * - S3
     - An asynchronously asserted reset pulls ``cu_ready`` low inside a running source's setup window, so its flops disagree about whether the beat moved.
     - medium
     - Reset assertion is synchronised as well as release, and the handshake outputs are gated by the synchronised reset, a flop output. A reset pulse lasts at least three cycles.
     - bench check that handshake outputs change only just after a clock edge, with resets driven off the edge
   * - S4
     - Gaps before each candidate of a round never show in a figure that counts only from a candidate's first fetch to its last.
     - medium
     - A completed candidate's count runs to the next candidate's first fetch in the same round. Only the drain at a round boundary is left out.
     - bench run ``workload`` (``full_candidate_cycles``)
