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

Release 1.1 review
------------------

Release 1.1 adds ``early_exit_off`` (bit 14 of ``SEARCH``) and reads 0x414D4502
in ``ID``. It is made as a metal-only ECO of the 1.0 layout on the spare cells.
The change was reviewed twice by reviewers who wrote none of it. The first
review read the plan of the change before it was filed, and its four faults
(rows 13 to 16) were fixed before any work. The second review read the
requirements, the specification and the interface as written for 1.1 and the
RTL patch, and worked the cases below through them (rows 17 to 20).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - The fixed search time was first measured from the header beat to the cost beat. A header waits for a free half of the CU buffer, which frees only after the cost beat of the CU before, so that time holds the previous search. In the workload a 32x32 CU after a 16x32 CU and one after a 32x32 CU differ by about 7,300 cycles with the early exit off. A candidate skipped at the window edge changes the time too.
     - high
     - The time runs from the first beat of the CU's window to its cost beat, over CUs of one shape and configuration with no stall and no candidate skipped at the window edge (specification, section "Search time with the early exit off").
     - bench run with ``early_exit_off`` at 1, which prints ``FIGURE exit_off_cycle_spread``, and its goal of 0 in the sign-off configuration of the ECO
   * - 14
     - An AOI22 scan multiplexer into a DFFHQN gives a stage that does not invert, so every bit out of a chain with one such stage mismatches the scan shift simulation, which expects one inversion a stage and counts only SDFH cells. The nearest chain link can belong to the other clock, where shift hold between the clocks is not timed. The longer chains also change ``scan_out``, against a claim that 1.1 equals 1.0 at every port.
     - medium
     - Every new stage inverts (a spare inverter in the multiplexer), and the chain record and the scan check count the new stages. The register bit and its committed copy join chain 7 and the snapshot bit one of chains 0 to 6. The claim holds in mode ``func`` only, and the integrator is given the new chain lengths.
     - scan shift simulation on the ECO layout; chain lengths in the integration notes, section "Test"
   * - 15
     - The router's incremental round moves neighbouring wires and clock trunks whatever their wire type, so a frozen layer changes, and clock arrivals shift on a layout with +4.0 ps of hold at FF where no delay cell is spare.
     - medium
     - The patch's nets are routed in a scratch session from the DEF with every other net held as special wiring, and their wires are spliced into the patched DEF. The patch's layers are chosen before routing and all others are frozen. The spliced layout is timed before any hold figure is claimed.
     - ``frozen`` check of the ECO's sign-off (base layers and frozen metal layers); hold in both modes at FF on the ECO layout
   * - 16
     - ``cost_first`` selects ``base`` at the head of the 20-bit add and compare, so a term gated there lengthens the one-cycle cost loop.
     - low
     - The term joins the abandon decision on its early side, ``abandon = live & reach & !cost_cand_first & (cost_last | !early_exit_off)``. ``complete``, the add and compare and the best-register enable are not touched.
     - setup slack of the cost loop before and after, in the ECO's run record
   * - 17
     - The specification, section "Spare cells", sends a new flop's clock to the nearest leaf of ``clk`` or ``reg_clk``. The snapshot flops have no enable of their own, because the snapshot clock gate is their enable and their D is only the reset term and the committed copy. A snapshot bit built from that logic on the nearest plain ``clk`` leaf (the register block's synchronisers sit on one) loads the committed copy in every cycle. A ``COMMIT`` of bit 14 during a search then changes the bit in the middle of the CU, and the flop samples the committed copy while it changes, outside the handshake. A metastable bit into ``abandon`` can set a tag's dead mark without retiring it, and the search then waits for that tag forever.
     - medium
     - Step 3 of "Spare cells" is to name the tree of the register that the flop extends, behind the same clock gate: the write gate's tree for the register bit, the plain ``reg_clk`` tree for the committed copy and the snapshot gate's tree for the snapshot bit. A flop on any other leaf must take the register's enable as a hold multiplexer in D.
     - equivalence of the ECO netlist with the patched RTL, which compares the clock gates at their pins; the ECO record gives each new flop's clock leaf beside the flop it extends; bench run ``config``, which commits bit 14 during a search and holds that CU to its time with the bit at 0 and the next CU to its time at 1
   * - 18
     - The specification, section "Performance counters", says that ``CU_CYCLES`` is larger whenever a candidate would have been abandoned before its last row at 0. Take 16x16 CUs of flat content one step from the reference (row SAD 4), ``quarter_range`` 1, ``half_range`` 0, ``half_rz`` 0, ``full_step`` 0, ``RATE6`` 4096 and every other rate 0. At 0 only the four quarter-level candidates one sample off the axes (class 6) are abandoned early, at their first prediction row, and every other candidate reaches the best at its last row. Each of them is one subblock of 9 fetch cycles, and its first prediction row needs row 5 through the bank read, alignment, both filters and the SAD stage, so the kill arrives after its last fetch and saves nothing. None of them ends its round and no tag waits, so ``CU_CYCLES`` is the same at both values.
     - low
     - The row is to read that ``CU_CYCLES`` is never less than at 0, and larger only where at 0 an abandon stopped a candidate's fetches or ended a round's drain sooner, in this CU or in the CU before it, whose search the header wait holds.
     - bench run ``config``, which checks that ``CU_CYCLES`` with the bit at 1 is at least its figure for the same CUs at 0 (cases ``exit_off`` and ``exit_on``). The case above, where the two are equal, is not run.
   * - 19
     - The interface, section "Early exit off", says that the bit makes a CU's search time no longer depend on the picture, and it leaves the counters and the timing rule to the specification. A CU whose seed puts a quarter-level translation candidate outside its window has that candidate skipped, so its window-to-cost time is shorter than that of a CU of the same shape and configuration. A stall on any stream changes the time as well. Software that budgets from the interface alone has neither condition.
     - low
     - The interface is to state the rule itself. With the bit at 1 and no stall, the cycles from the first beat of a CU's window to its cost beat depend only on the CU's shape and the configuration while no candidate is skipped at the window edge, and a skipped candidate takes no fetch slot. Its counter table is to give what each counter reads with the bit at 1.
     - bench run ``config`` (``exit_off_cycle_spread`` over CUs without a skip); the model's unit test of equal results at both values over random CUs with skipped and replaced candidates. No bench run times or checks the RTL with the bit at 1 on CUs with edge skips.
   * - 20
     - Release 1.0 ignored writes to bit 14 of ``SEARCH``, and its interface did not say that unlisted bits of a listed register must be written 0. A 1.0 driver that writes ``SEARCH`` as 0x00007312 gets the 1.0 search on 1.0 and the early exit off on 1.1, with the same results but longer CUs, which the claim "with the bit at 0, 1.1 behaves as 1.0" does not cover.
     - low
     - The interface, section "Register port", is to say that bits not listed in a register read 0 and must be written 0. The integration notes for 1.1 say that software written for 1.0 must write bit 14 as 0.
     - run ``regs`` (bit 14 written and read back, and all ones written to ``SEARCH`` and every ``RATE`` register read back with the unlisted bits 0)

The second review found the following consistent. The results are the same at
both values, because the running cost never falls and ``reach`` compares the
unsaturated sum at every row, so a candidate that reaches the best early also
reaches it at its last row, and a cost equal to the best at the last row is
dropped at both values. The level's first candidate is never abandoned at
either value. An abandon at the last row hits no fetch, because its tag is
still busy and so no candidate in fetch carries it, and the dead mark clears
only at the first fetch of the tag's next candidate, which follows the
retirement, so rows of later candidates in flight are never dropped. A
``COMMIT`` during a search reaches the snapshot only in the idle, sending and
settle states of the sequencer. A core reset alone clears the snapshot and
``config_valid`` and the core takes the committed copy with bit 14 again
before its next search. A register reset alone commits the defaults after any
transfer in flight, and the CU in flight finishes with the bit at 1.
``CAND_COUNT``, ``CAND_SUBBLOCKS`` and ``CAND_CYCLES`` do not change, because a
full-level candidate lasts at least 80 cycles, so the tag that the next
candidate needs has always retired at either value. The timing rule holds with
its conditions: every costed candidate takes 5 or 9 cycles a subblock, tag
reuse and round drains then take fixed times, the next CU is loaded during the
previous window's load, so the CU buffer never delays the SAD read, and a
window is 2048 beats. The read-back of bit 14, the unchanged reset value
0x00003312, the new ``ID`` and the packing of the snapshot (bit 266) agree in
the RTL patch. Hold on the new flops and their scan links with spare cells
only has no figure before the ECO layout is timed, and is left to its hold
figures in both modes at FF.

Review of release 2.0
---------------------

The plan of the 1.2 GHz grade was reviewed before its layout (rows 21 to 25),
and the grade's specification, constraints, settings and first routed layout
were reviewed again from the requirements and the plan by a reviewer who
wrote none of them (rows 26 to 31).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - At 1.0 the core is 52.4% full, so 53% leaves about 190 um2, some 1,200 cells of mean size, which sizing and hold repair after SLVT swaps would use up. A plan that calls utilisation a result and raises the cell ceiling drops the limit.
     - medium
     - Utilisation stays at most 53% in the 1.0 outline and the ceiling stays 96,000. Setup is taken first from Vt swaps, which cost no area.
     - the floorplan check with the grade's limit on the placed and the routed layout (``check-floorplan``, ``check-floorplan-final``); ``cells`` in the grade's sign-off
   * - 22
     - DEFs, netlists and GDS of 1.0 and 1.1 are not committed, so "the rebuild is unchanged" has nothing to compare with, and a flow change for the grade can move the database that the 1.1 ECO starts from.
     - medium
     - The grade reads its settings through variables of the flow. SHA-256 digests of 33 files of the 1.0 and 1.1 builds were recorded from the 1.1 release build before the flow was touched, and ``make signoff`` compares every rebuild with them.
     - ``release-digests-check`` in ``make signoff``, ``release-digests-fails``; ``rebuilt`` and ``frozen`` in the sign-off of ``ame`` and ``ame_eco``
   * - 23
     - A saturation term inside a three-operand cost comparison never changes its result, because the best is at most 2^20 - 1, so its mutants survive every test, and the locked testbench cannot take a new test.
     - medium
     - Tests of new RTL go into new files, run as extra bench runs. Any change to the cost loop compares the unsaturated 21-bit sum. The grade needed no RTL change, so its RTL is that of 1.1.
     - ``mutants`` and ``coverage`` on the grade's RTL in its sign-off, with the early exit off bench as an extra bench
   * - 24
     - A workload run at 943 ps gives toggle rates 11.7% low, and each macro's own power rises with the clock, so a 64x64 register file draws about 8.3 mW against 7.3 mW at 943 ps.
     - low
     - The grade's design description gives 0.833 ns first. IR is run at the grade's first placement with the scaled memory power, and each memory's supply pins are checked.
     - ``grade-ir-memories`` (at most 0.311% at a memory, 1.49% in the logic) and ``grade-ir-memories-fails``; ``ir`` in the grade's sign-off
   * - 25
     - The only outline goal is the die area and the floorplan check holds pin sides only, so a ``res_`` pin moved along the east edge passes.
     - low
     - ``signoff/ame_1200.toml`` has a ``[frozen]`` table from the rebuilt 1.0 final DEF keeping ports, pins, pin order and outline.
     - ``frozen`` in the grade's sign-off; ``check-pins`` on the placed and routed layouts
   * - 26
     - The grade took its pins from the 1.0 floorplan, where the scan pins stand before the chains are stitched, and the stitch after placement and the restitch after the clock tree moved all 16 scan pins under the grade's own chain ends (``scan_in[0]`` at x 12.108 um against 43.404 um in 1.0). 81 of the 97 south-edge pins changed place in the edge order.
     - high
     - The grade takes every pin from the 1.0 final layout, and the stitch and restitch leave the scan pins in place (``SCAN_PINS_FIXED``). The restitch finds a chain's output gate behind the ``scan_out`` buffers where repair has remapped it under a new name.
     - ``check-pins``, which failed on that layout with 16 pins moved and passes on the present one; ``frozen`` (pins, pin order) in the grade's sign-off
   * - 27
     - Nothing holds the grade's mean clock arrival to that of 1.0. At the first routed layout the ``clk`` registers were clocked 26.5 ps later at SS and 20.2 ps later at FF than in 1.0, so a core that keeps its 1.0 trunk sees every input change earlier against the grade's registers.
     - high
     - Not fixed in 2.0. The integration notes give the grade's clock arrivals beside 1.0's and its block constraints and timing models carry them, so the core is timed again with the 2.0 views. A tree aimed at the 1.0 arrivals is left open.
     - the integration notes, section "Release 2.0"; the hand-off arrival figures of both releases
   * - 28
     - The integration notes pointed to a section "Release 2.0" that they did not have, and still gave ``clk`` at 943 ps, the arrivals and power of 1.0 and the chains of 1.0 and 1.1. The scan chains of the grade keep the 1.1 lengths but are stitched anew, so test patterns must be generated again.
     - medium
     - The integration notes gain the section with every figure that differs, and the grade's views are built into ``views/2.0`` with ``[[rebuilt]]`` entries.
     - ``rebuilt`` in the grade's sign-off; the integration notes
   * - 29
     - The reason given for the ``scan_en`` bound of the grade's layout constraints called 5 ns the shift-mode budget, but sign-off times these paths in neither mode.
     - low
     - The constraint now gives the reason as it is: ``scan_en`` is a static test control that both sign-off modes hold constant, and the tester changes it at least 5 ns before the next edge. The ``clk`` side keeps the half period of 1.x.
     - the run record "Release 2.0 trial at 833 ps"
   * - 30
     - The specification cited two run records that did not exist, and the memory IR check was run by no make target.
     - low
     - The records "Release 2.0 trial at 833 ps" and "Release 2.0 layout" give the figures, the table of runs has the grade's rows, and ``make grade-ir-memories`` runs the memory check.
     - the run records; ``record`` in the grade's sign-off
   * - 31
     - The SRAM clock pins are tapped about 60 ps ahead of the flops at SS, but only 24.5 to 31.8 ps ahead at FF, where hold is checked, so the tap does not cover the macros' 50 ps of hold at FF.
     - low
     - The specification gives the advance at both corners, and says that hold into the memories at FF rests on the clock to output and wire of the registers beside them (+11.0 ps at ``wdata_in[26]`` at the first routed layout).
     - hold at FF into the memory pins in the grade's sign-off, in both modes

The second review found consistent: the stage budget of about 620 ps, the
inside port budgets of 335 and 425 ps, every port budget counted from the mean
clock arrival as in 1.x, the crossing bounds (the configuration held for at
least two core periods, the status for three register-clock edges), the age of
a counter read (at most 29.2 ns against 33.3 ns at 833 ps, in a simulation of
the 1.1 register block), the status hold-off after a core reset, the insertion
under 350 ps, the SRAM read budget of 625 ps, the cost loop in one cycle, the
scaled memory power, the size, the outline and macro places, and the chain
lengths. It did not check the synchronisers' failure rate at the shorter
period, for want of a resolution figure of the flops.

Review of release 2.1
---------------------

The plan of the power recovery was reviewed before the job was filed (rows 32
to 36), and the 2.1 specification, RTL patches, gate testbench and clock tree
settings were reviewed again from the requirements, the plan and the
specification by a reviewer who wrote none of them (rows 37 to 45). The
reviewer worked each macro's enable against the edge at which the macro
samples it, each reset alone, scan shift, stalls, a COMMIT around a window
load and the power count, and timed an early 2.1 layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - A latch-based gate passes the edge that ends the cycle in which its enable is high, and the macro samples its address registers at that edge. With the enable taken one stage before the address register, the CU buffer's read edge is blocked and an idle edge passed, so ``cu_word`` takes the previous subblock's samples.
     - high
     - Each macro gate's enable is the macro's own chip enable (``ce``; ``wen`` and ``ren`` for the register files), as the macro samples it. No enable stage and no cycle is added.
     - the released testbench and the workload on 2.1 (``cu_cycles`` 20,207, ``bench_cu_cycles`` in the sign-off of ``ame_1200_lp``); the gate testbench, which also fails on an enable one cycle late
   * - 33
     - The power goal was miscounted: there are eleven macro clock pins, and gating the two register files alone would meet a goal of 92 mW.
     - medium
     - The goal is locked at 82.0 mW. ``power/macro_activity.py`` holds each macro clock pin's activity in the power run to the access share that the gate testbench counts.
     - ``power_mw`` in the sign-off of ``ame_1200_lp``; ``macro-activity`` and ``macro-activity-fails``
   * - 34
     - A register gate checked only for opening whenever its group loads passes when it is held open, because ``low_half`` loaded every cycle still holds the even beat at each write.
     - medium
     - Register gates are checked both ways, like macro gates: they pulse in exactly the cycles in which their group loads or is reset.
     - the gate testbench; ``gate-bench-fails`` with the ``low_half`` gate held open
   * - 35
     - With the block's rule of ORing each gate's enable with its domain's reset, a macro gate pulses in every reset cycle with no access, and the exact-pulse check fails in each run's opening reset.
     - low
     - Macro gates have no reset term, because a macro holds no reset state. Register gates keep it.
     - the gate testbench, from the first cycle of each run, and its runs with each reset alone
   * - 36
     - Extra bench runs of sign-off count only in coverage and mutants, so a landing that ties a macro gate's enable high would pass CI.
     - low
     - CI runs the gate testbench and its failure demonstration through the project's own bench script.
     - ``gate-bench`` and ``gate-bench-fails`` in ``make ci``
   * - 37
     - On the first 2.1 layout the memory taps hung on the trunk's first level, and with the registers about 25 ps earlier than in 2.0 the memories led them by only 4 to 42 ps at SS and by -7.7 to +23.5 ps at FF after routing. Hold into ``u_win_bank3`` at FF fell from +9.6 ps to about 0.
     - high
     - The memory taps hang on a branch of their own from the port (``CTS_MEMORY_ROOT_CELL``), and the clock tree stage stops where a memory leads the registers by less than half the planned advance of 60 ps at SS.
     - the clock tree stage's memory lines and its stop; the lead at both corners in the run record "Release 2.1 clock tree"; hold at FF into the memory pins in both modes in the sign-off of ``ame_1200_lp``
   * - 38
     - The gate testbench is not an extra bench of the sign-off of ``ame_1200_lp``, so the mutant run never sees it. A decimator line gate opened on odd rows too and ``u_full_gate`` without its reset term both pass the released testbench.
     - medium
     - Not taken: the sign-off's mutant runs flatten the design, and the gate testbench watches the gates by hierarchical names, so with the entry the mutant check stops with a build error. CI and ``make signoff`` run the gate testbench, which fails on both mutants.
     - ``gate-bench`` in ``make ci`` and ``make signoff``; the open item "Gate testbench outside the mutant run" of the README
   * - 39
     - The macro activity check and the 2.1 power run were reached by no make target.
     - medium
     - ``power/power.mk`` is included, and ``make lp-all`` runs the power run of 2.1, the macro activity check and its failure demonstration on 2.0.
     - ``macro-activity`` and ``macro-activity-fails`` in ``make lp-all``
   * - 40
     - With the access shares of the workload, gating the half banks and register files alone gives 81.1 mW, so the plan's statement that 82.0 mW needs gates beyond the coarse windows is not true.
     - low
     - The specification gives the estimate by set of gated pins. Each macro gate is held by the gate testbench and the macro activity check, not by the power goal.
     - the specification, section "Release 2.1", power table; the gate testbench; ``macro-activity``
   * - 41
     - No run of the gate testbench has a cycle in which the CU loader's write waits on the SAD's read of the CU buffer, which the released testbench's ``config`` run has six times.
     - low
     - Not taken in 2.1. The released testbench's ``config`` run covers the function, and the case is listed as a gap of the gate testbench.
     - the open item "Gate testbench gaps" of the README
   * - 42
     - The specification's rule that every clock-gate enable is ORed with its domain's reset contradicts the macro gates of 2.1.
     - low
     - The 2.1 section says that the rule holds for register gates and that a macro gate's enable is the macro's own enable alone.
     - the specification, section "Release 2.1"
   * - 43
     - The stated rule for register gates (at least 64 flops holding in at least 80% of cycles) also picks eight ungated groups of 934 flops, among them ``u_datapath.u_sad_cost.vector_memory`` and ``u_regs.status_hold``.
     - low
     - The specification states the rule applied: the loaders' staging and line stores, which load only while a window or CU streams in. The other groups are left ungated, because each gate adds a branch that the tree must balance, and the gates' branches set the tree's latency in the first 2.1 runs.
     - the specification, section "Release 2.1"; the power report by register group
   * - 44
     - A decimator's line entry loads only when ``in_index`` selects it, and through reset the line stores and ``low_half`` load whatever the beat registers hold.
     - low
     - The specification says so. It is harmless, because each entry is written before it is read after reset.
     - the released testbench's ``core_reset`` run and the gate testbench's, with results checked after each reset
   * - 45
     - ``add_memory_gate_taps`` overwrote the memory taps that an ungated memory had been given.
     - low
     - The procedure adds its taps to those that stand.
     - the clock tree stage of 2.1, in which every memory is gated

The reviewer found sound: every macro gate's enable is exactly what its macro
samples at the edge that the gate passes, for window writes, CU buffer writes
and reads, register file writes and reads and the cycle after a stall; the
enables have +228 to +537 ps of setup at SS and +49 to +122 ps of hold at FF
at the gates of that layout; a core reset allows at most one macro access,
at its first edge, as in 2.0; no flop behind a new register gate has a reset;
scan shift opens every gate; ``low_half`` and the line stores hold across
stalls and a COMMIT; each register gate's pulses, less the opening reset,
equal the 2.0 load counts of its group; and the gate testbench fails at the
first affected cycle on an enable one cycle late, a missing reset term and a
held-open gate. Capture mode (``scan_en`` low, ``scan_mode`` high) is not
exercised by the gate testbench.

Review of release 2.2
---------------------

The 2.2 changes (the north-east trunk node, the views timed input by input
and of mode ``shift``, the new gate testbench runs, the post-route area
recovery, ``make signoff`` and CI) were reviewed against the plan and the
specification by a reviewer who wrote none of them. The reviewer timed the
routed 2.1 and 2.2 layouts by unit group at SS and FF, recomputed the clock
split and the arrivals, and read each new run of the gate testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 46
     - ``tap_gates`` put four west-side gates of the CU loader on
       ``clk_trunk_0_3_net``, 145 to 170 um away, once the node had taken the
       east leaves off it. The 0.3 ps/um estimate missed by up to 16.1 ps, so
       ``u_cu_loader.u_beat_gate`` set the balancing target (264.3 ps) and
       these branches are the late ones at FF (176.9 and 177.8 ps). Without
       the overshoot the target falls by about 16 ps and SS would land about
       6 ps early (run 2 of the clock tree record).
     - high
     - Not fixed in 2.2: the SS target is met on this placement, but by the
       latest branch and not by design. Balancing to an explicit SS target
       and retiming each gate tap are listed as open in the README.
     - ``make lp-arrival`` on every rebuild; record "Release 2.2 clock tree"
   * - 47
     - The north-east registers themselves do not come earlier. The FF mean
       fell because the centre groups, whose gates stay on the root's net,
       lost the root's long north-east loads (``u_interp_v`` 171.4 to
       163.8 ps, ``u_row_align`` 167.8 to 159.2 ps at FF), while the corner
       is padded up to the target at SS.
     - medium
     - The record and the specification state the mechanism seen: the node
       takes the corner's 200 um of wire off the root's net.
     - record "Release 2.2 clock tree", with the group table
   * - 48
     - A node whose box holds registers but no leaf or gate passed, and the
       node's legalised place (10.5 um from the registers' centre, which
       falls on ``u_win_bank3``) is not reported.
     - medium
     - The stage fails on a node with no leaf or gate. The box stays in
       microns, tuned to this placement.
     - the clock tree stage of 2.2
   * - 49
     - The area recovery judges each swap by the worst setup and hold slack
       only, so a path can fall from 41 ps to just above the worst slack,
       and nothing fails a new miss after the new route.
     - medium
     - The comment states the rule as made, and the recovery now runs ahead
       of the hold stages, which time the ports at FF as sign-off does and
       mend what it takes below the margin. A per-path guard is listed as
       open.
     - ``signoff run signoff/ame_1200_lp.toml`` (slack, both modes, every
       corner); ``check-floorplan-final`` at 52.94%
   * - 50
     - The model check had not run on the 2.2 layout, and the tie of
       reference registers was analysed on 2.1 only, without the common
       clock path credit of the outputs.
     - medium
     - ``make lp-model-check`` runs on 2.2 in both modes. The integration
       notes state the tie for 2.2.
     - ``lp-model-check``: func within 0.95 ps, shift within 1.19 ps
   * - 51
     - The flat reference of the model check is the router's timer, held to
       sign-off's in one comparison on 2.1, and the flow's own stages still
       time joint inputs, which may account for some hold buffers.
     - medium
     - Listed as open: timing the flow's stages input by input would change
       the layouts of every release.
     - the sign-off run of each release
   * - 52
     - ``make signoff`` runs up to three layouts at eight threads each beside
       each other, more threads than the machine has, and its time is a
       plan.
     - medium
     - The thread count stays at 8, at which every digest was recorded. The
       fresh-clone run records its time and memory.
     - ``build/signoff/make/summary.txt`` and ``memory.txt`` of that run
   * - 53
     - CI was not timed alone, and the README gave 16 steps.
     - low
     - CI is timed alone from a fresh clone and the README gives that run.
     - README, "Using the repository"
   * - 54
     - The gate testbench's third faulty copy holds three faults at once, and
       no run sees a CU buffer enable that is high in extra cycles, since the
       gate follows the macro's own enable.
     - low
     - Listed as open in the README.
     - ``gate-bench-fails``
   * - 55
     - Figures and labels disagreed: the clock tree commit against the
       record, the memory branch's claimed FF lead, ``lp-timing`` labelled
       2.1, and ``lp-clock-split`` reading a 2.1 hand-off that nothing built.
     - low
     - The figures follow the record, the comment gives the measured change,
       the labels say 2.2, and ``lp-clock-split`` builds the 2.1 parasitics
       first.
     - ``make lp-clock-split``, ``make lp-timing``
   * - 56
     - ``ame_reset_sync`` synchronises assertion as well as release, while
       the plan asks for asynchronous assertion.
     - low
     - No change: the specification states the choice and its reason
       (section "Clocks, resets and crossings"), and it predates 2.2.
     - the released testbench's reset runs; the four-state gate runs from
       the first edge in reset

The reviewer found sound: the node's members are excluded from the leaf
retap and the gate taps and are padded and trimmed like other branches, and
with ``CTS_TRUNK_NODES`` unset the tree is that of 2.1; the clock split's
arithmetic (wire 28.8 to 33.5% of the path at SS and 40.4 to 46.6% at FF);
the routed arrivals and memory leads; the 2.1 views written the 2.2 way
within 1.08 ps of the flat timing and the failure demonstrations of the
views; every older view's digest; all 17 gate runs, with 264 and 322
collision cycles and 106 to 155 capture cycles; the complete reroute after
the area recovery; every step of the old ``make signoff`` in a part of the
new one; and the summary's failure on a missing or skipped part.

Review of release 3.0
---------------------

The plan of the compact derivative was reviewed before the job was filed by
a reviewer who had the requirements, the plan, the locked limits of
``ame_compact``, the released design and the kit's memory models. Rows 57 to
60 are its findings, all taken into the plan before any RTL of 3.0.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 57
     - The outline rule of 1.0 allows 12% of the scan netlist for repair,
       hold cells, spares and the tree. 1.0 grew 8.7% at 943 ps, but 2.2
       grew by 800 to 850 um2 (10.8 to 11.5%) at 833 ps, and the growth does
       not shrink with the removed stores, which were gated flops behind a
       word select that took no repair. A netlist of about 6,500 um2 with
       12% would route at 53.2 to 53.5% in an outline fixed at freeze.
     - high
     - The allowance is 2.2's measured growth in square microns, the sides
       are rounded up to the grid, and the routed layout aims at 52.5 to
       53% (specification, section "Release 3.0", "Outline").
     - the outline's derivation at RTL freeze; the floorplan check on the
       placed and routed layouts; ``die_area_um2`` in the sign-off of
       ``ame_compact``
   * - 58
     - A registered ``cu_ready`` that falls only when the FIFO is full
       overruns it. A beat accepted at one edge pushes two full-level
       segments one edge later, a half-level one the edge after and a
       quarter-level one after that, and the stages do not stall. Row 3 of a
       32-wide CU, where every segment is a read-modify-write, reaches seven
       entries in a four-entry FIFO. Without 2.2's hold of ``cu_ready`` a
       header taken right after a CU's last beat would load into the half
       that is still being written.
     - medium
     - ``cu_ready`` is high only while the free entries cover every push
       still due from accepted beats and the four of one more beat, and it
       stays low from a CU's last beat until the CU is complete
       (specification, "The segment FIFO and cu_ready").
     - the loader tests ``collide`` (FIFO full while SAD reads wait) and
       ``mid_header``; the released testbench's stall runs
   * - 59
     - ``cu_cycles`` moves, and a bound of at most 20,207 would hide it.
       The workload's second CU's header waits for the first CU, which takes
       at least 588 port cycles in 3.0 against about 150 to 200 in 2.2,
       while its cost beat is set by its window and search. The CU stream
       also falls from about one beat a cycle to one in 4.6.
     - medium
     - The specification says which counts hold (candidate cycles, window
       to cost) and which moves, the trial measures ``cu_cycles`` and the
       limits hold it exactly from RTL freeze. A project check holds each
       CU's window-to-cost time to 2.2's. The interface and integration
       notes give the new stream rate.
     - ``bench_cu_cycles`` in the sign-off of ``ame_compact``;
       ``make window-cost-check``
   * - 60
     - The 2.2 gate testbench names the loader's three store gates and
       counts collisions from its write signal, and its build edits the CU
       buffer's enable. 3.0 removes all of these, and the file must stay as
       it is for 2.2's rebuild.
     - low
     - 3.0 has a gate testbench of its own in a new file, with its gate
       list, a collision count of the loader's reads and writes that wait
       on SAD reads, and its own held-open copies.
     - ``make gate-compact-bench`` and ``make gate-compact-bench-fails``

The reviewer found consistent: 588 accesses for a 32x32 CU (42 and 21 words
for the shapes with a side of 16); about 735 cycles to load during a search
and 600 alone; that the SAD stage's capture in the cycle after its read
leaves the port to the loader in that cycle; a header in mid-CU at every
row phase, which the in-order FIFO and the row-0 write clear; that no search
waits on its CU; about 550 ps left on the paths from the CU buffer through a
register back to it at 833 ps; channels of about 26.4 um beside 108.68 um of
memories, and the west pin span; that a target of 256.9 ps at SS lands at
about 161 to 162 ps at FF from 2.2's split of wire and cells; about 0.1 mW
for the extra CU buffer accesses; about 47,600 cells against the ceiling of
95,000; and the rest of the locked limits against ``ame_1200_lp``.

Review of the first full pass of 3.0
------------------------------------

The first full pass of 3.0 and its records were reviewed against the
requirements, the plan and the specification before closure. Rows 61 to 65
are its findings. Each was closed in the closure pass of 3.0 (record
"Release 3.0").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 61
     - A loader that marks its half complete while a merged word still
       waits to be written (``written_out`` without its merged-word term)
       passes every run, because no search starts early enough to read the
       word that is still missing. The completion rule of the specification
       was unchecked.
     - medium
     - A checker bound into the loader fails when a half is marked complete
       while the loader holds a beat, segment, read or merged word of its
       CU, and when a loader write reaches a half that is marked complete.
     - every loader run, every run of the 3.0 gate testbench and a second
       run of every released run, with the checker bound in; the fault
       ``complete_early`` of ``make loader-bench-fails``
   * - 62
     - The loader's read-in-flight interlock, with its early compare of the
       entry behind the head, is a guard that no input sequence reaches: two
       segments of one word never stand next to each other in the FIFO. Its
       cells serve no function and no test can exercise them.
     - low
     - The argument is an assertion that no two segments pushed one after
       the other name the same word, and the interlock was removed after
       freeze by the second patch of 3.0. The outline stays as frozen.
     - the same checker; the fault ``push_twice`` of
       ``make loader-bench-fails``; equivalence of the netlist with the RTL
       of both patches
   * - 63
     - The post-route hold stages' margin of 6.0 ps rested on one end at
       which sign-off's extraction put the quarter bank's gated write clock
       about 3 ps later than the flow's own. The cause was not traced, and
       over every hold end the stages read up to 8.7 ps more slack at FF
       than sign-off, more than the margin covered.
     - medium
     - The stages extracted with the router's own extractor, which cuts each
       wire into resistors of 50 ohm at most and reads less capacitance on
       the memory clock's long M7 and M6 wires than sign-off's extractor.
       The post-route stages of 3.0 now time on parasitics extracted as
       sign-off extracts them, and the margin is the worst difference over
       every hold end of both modes at FF plus 1.0 ps, 2.5 ps.
     - ``make compact-hold-margin``, which fails when the margin no longer
       covers the measured difference, and its failure demonstration; record
       "Hold margin of the 3.0 post-route stages"
   * - 64
     - The cost loop, the block's named timing risk, lost 11 ps of setup to
       skew in the first pass: the best-vector registers were clocked about
       10 ps earlier than the running-cost registers, because the trunk's
       halving cut the loop's 104 registers over seven leaves that balancing
       left up to 16 ps apart.
     - medium
     - The loop's registers stay on one leaf (``CTS_LEAF_GROUPS``), and the
       post-route area recovery no longer takes a cell below 40 ps of its
       own setup slack (``ECO_RECOVER_AREA_FLOOR``).
     - ``make compact-timing``; record "Release 3.0 clock tree"
   * - 65
     - The port registers' mean ``clk`` arrival at SS used 4.3 of its 5 ps,
       because the routed mean came 8.7 ps under the tree target. On the
       netlist without the interlock the tree's gates were timed while they
       still hung on the clock port's net, and the loader's FIFO gate set
       the balance 17.8 ps over the target.
     - low
     - The gates move to their nearest trunk nets before the leaves are timed
       and each takes the nearest net that reaches its registers by the
       target (``CTS_PARK_GATES``). The target is 263.0 ps, which centres
       the routed mean at both corners.
     - ``make compact-arrival``; the tree stage's log, which names what set
       the balance; record "Release 3.0 clock tree"
