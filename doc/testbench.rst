Awka-AME testbench
==================

The testbench ``ame_tb`` drives one ``ame_top`` through its three streams and
its register port, using the cases that the model writes into ``tests/cases``.
Every result beat is compared with the model's, and the port rules of the
interface document are watched in every run. It was written from the
specification, the interface document and the cases, without reference to the
RTL's internals.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/ame_tb.sv``
     - top module: clocks, resets, case loading, stream sources, result
       checks, register port and the runs
   * - ``tb/ame_tb_monitor.sv``
     - port rules: reset synchroniser model, handshakes, register port, output
       timing
   * - ``tb/ame_tb_pkg.sv``
     - register map, beat masks and the failure report
   * - ``tb/ICGx1_ASAP7_75t_R.sv``
     - behaviour of the kit's clock gate, for builds that do not bring their own
       kit cell models
   * - ``tb/run.sh``
     - builds the bench and runs every run

Running the bench
-----------------

Run every run in Verilator from the project root::

    tb/run.sh              # or make bench
    tb/run.sh regs stalls  # only the runs whose names are given

The script builds once into ``build/tb/verilator`` (about 40 s), runs each
entry of the run list with ``+period_ns=0.943`` and prints one line per run
with its time. It ends with ``N passed, N failed``. The twelve runs take about
10 s together at ``LANES = 8``, against the 40 s that sign-off allows. The log of each run is kept beside the
build, for example ``build/tb/verilator/test=regs.log``. ``tb/run.sh
--four-state`` runs the same list in the four-state simulator through
``tools/bench_sim.sh``. To run the bench on other design sources, such as a
netlist, give them in ``RTL``::

    RTL="build/ame/synth.v" tb/run.sh workload

You can also start a run by hand from the project root once it is built::

    build/tb/verilator/obj/ame_tb +test=shapes +case=reset +from=2 +count=1 +period_ns=0.943

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - the run, from the table below
   * - ``+period_ns=P``
     - period of ``clk``, 0.943 by default. ``reg_clk`` is always 5 ns.
   * - ``+seed=N``
     - seed of the stall pattern in ``stalls``
   * - ``+case=NAME``
     - replaces the run's main case
   * - ``+from=N``, ``+count=M``
     - in the runs that stream whole cases, send only CUs ``N`` to ``N+M-1``

A run passes when its last line is ``BENCH PASS``. Each failed check prints
``BENCH FAIL`` with the reason and calls ``$error``. Verilator stops at the
first ``$error``, so there you will see only the first failure, followed by
Verilator's own abort lines. The four-state simulator goes on and closes with
``BENCH FAIL`` and the number of errors. A result mismatch also prints both
beats field by field and the command that gives the model's trace of the case.

How a run works
---------------

Both resets are held low from time 0 and released a third of a cycle after an
edge, the core reset after 12 cycles of ``clk`` and the register reset after 6
cycles of ``reg_clk``. The bench writes the defaults to ``SEARCH`` and
``RATE0`` to ``RATE15``, then the writes of the case's ``config.hex``, then
``COMMIT``. It polls ``STATUS`` until bit 1 is set and bit 0 is clear.

Each CU is queued as its window on the reference stream, its header and
samples on the CU stream, and its two expected result beats. The sources run
on their own and present a beat a quarter of a period after the edge, so an
output that follows an input without waiting for an edge is caught. Unless a
run asks for stalls, valid stays high and ``res_ready`` stays high, so the
block takes beats as fast as it can. The bench may relabel a CU and its window
with another sequence number and then expects that number in the result. This
is how the pairing rule is tested.

At the end of most runs the bench waits for the status crossing to settle and
reads the counters. ``CU_COUNT`` must equal the cost beats since the last core
reset, ``CAND_COUNT`` and ``CAND_SUBBLOCKS`` the model's sums over those CUs,
and ``CU_CYCLES`` the bench's own count from each header beat to its cost beat
within one cycle a CU. ``CAND_CYCLES`` must be at least 5 a subblock and at
most the cycles since the reset. The workload run then prints::

    FIGURE full_candidate_cycles N    ceil(64 * CAND_CYCLES / CAND_SUBBLOCKS)
    FIGURE cu_cycles N                ceil(CU_CYCLES / CU_COUNT)

A watchdog fails the run when no beat and no register transfer has moved for
300,000 cycles of ``clk``, which is several times the longest search.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - result beats
     - Every beat equals the model's, including the beat kind (vectors, then
       cost), ``cu_seq``, the zero fields and the position. A beat that no
       queued CU accounts for fails, so a CU that the pairing rule drops must
       give no result.
   * - result stream
     - While ``res_ready`` is low, ``res_valid`` stays high and ``res_data``
       stays the same until the beat moves.
   * - bench sources
     - The bench's own sources hold valid and data until the beat moves.
   * - resets
     - Each reset is modelled by two flops of its own clock. From the third
       edge that samples the reset low up to the second edge that samples it
       high, ``ref_ready``, ``cu_ready`` and ``res_valid`` (core) or
       ``reg_ack`` (registers) must be low, so no transfer can complete.
   * - output timing
     - ``ref_ready``, ``cu_ready``, ``res_valid`` and ``res_data`` change only
       within an eighth of a period after a rising edge of ``clk``, and
       ``reg_ack`` and ``reg_rdata`` within 0.2 ns after one of ``reg_clk``.
       Inputs change a quarter period after the edge and resets a third, so a
       combinational path from an input or a reset to an output fails.
   * - register port
     - ``reg_ack`` is never high in two consecutive cycles, never without a
       request, and never in the cycle that first shows the request.
       ``reg_rdata`` is 0 whenever ``reg_ack`` is low.
   * - scan
     - ``scan_out`` stays 0 while ``scan_mode`` is 0.
   * - unknown values
     - After the first reset, the handshake outputs are never X or Z.

The bench gives every variable of its own a start value, so that it behaves the
same when the gate-level simulation fills uninitialised variables at random.

Runs
----

Sign-off takes the same twelve entries as ``tb/run.sh``.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it does
     - review finding
   * - ``+test=workload``
     - The six ``workload`` CUs at full rate, each result checked, then the
       counters and the two figures. Its activity is the power workload.
     - 4
   * - ``+test=stalls +seed=1``
     - ``workload`` with random gaps on both sources, random and long
       ``res_ready`` stalls, random values in every spare bit and in the data of
       idle beats, and register reads at random times. Results and counters
       must not change.
     -
   * - ``+test=regs``
     - Reset values, the first read in the cycle after reset, four patterns
       written and read back in ``SEARCH`` and every ``RATE``, distinct values
       to catch aliasing, writes to read-only registers, every unlisted
       address written and read back as 0, back-to-back transfers, and
       ``STATUS``. Then, with ``config_a`` and ``config_b`` traffic: a write
       during a transfer changes the register at once but only the next
       commit reaches the core, a ``COMMIT`` during a search keeps
       ``STATUS`` bit 0 high, and ``COMMIT`` during a transfer (twice) gives a
       second transfer with the values at that time.
     -
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic. Under ``config_b``: inside a window
       load after one commit, and during a search after two commits. Under
       the defaults with ``reset``: inside a CU load, between the two result
       beats, and with CU n+1 taken while window n+1 waits, after which the
       sources resume with window n+1 but CU n+2 and window n+1 must be
       dropped. Each restart sends on every stream in the first cycle after
       release. The leftover beats of the interrupted window or CU are sent
       first and must be dropped. The registers must keep their contents and
       the counters must read 0.
     - 6, 7, 8, 10
   * - ``+test=reg_reset``
     - Register reset alone during a search of ``config_b``, after one commit,
       after two commits with a read waiting at the port, and during a commit
       transfer. The CU in flight must finish with its configuration, a read
       in the first cycle after release must return the default, and the next
       CU must be searched with the defaults (a CU of the first case with the
       default configuration, normally ``reset``). The counters must not
       change.
     - 6, 7, 8
   * - ``+test=config``
     - ``config_a`` CUs, ``config_b`` written without a commit during one
       search, ``COMMIT`` during the next, then the ``config_b`` CUs.
     -
   * - ``+test=shapes``
     - One CU of each shape.
     - 5
   * - ``+test=edges``
     - Candidates at the window edges of all three levels and round 0 falling
       back to the zero pair.
     - 2
   * - ``+test=limits``
     - ``exact_seed`` (the model's results must equal the seeds), then
       ``saturation``, ``exits`` and ``coarse``, whose results rest on the
       quarter level's translation round alone. The last ``coarse`` CU is
       16x32 with a zoom, and its quarter winner has a block on the
       window's last row, so a corner check that misjudges a 4-sample-wide
       CU with ``v1 != v0`` changes its result.
     - 3, 4
   * - ``+test=rotation``
     - Rotated content with translation-only seeds, and a 16x16 CU, which has
       no rotation-zoom round at quarter resolution.
     - 1, 5
   * - ``+test=framing``
     - Beats ahead of the framing marks, a new window and a new CU in the
       middle of partial ones, and the pairing rule at d = 1 and 7 (window
       dropped) and d = 8 and 15 (CU dropped), across the wrap of the sequence
       numbers.
     - 10
   * - ``+test=stalls +seed=2 +case=shapes``
     - The stall run on the four shapes.
     -

The findings not listed (9, 11 and 12) concern synthesis, power and scan, and
are covered outside the bench.

Faults that the checks were seen to catch
-----------------------------------------

Before the RTL existed, the bench ran against a behavioural stand-in of the
block that follows the interface document and replays the cases' results. It
passed every run. Each of the following faults was then built into the
stand-in and made at least the named run fail.

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - ``ref_ready`` gated directly by ``rst_n``
     - output timing, ``core_reset``
   * - ``cu_ready`` high during reset
     - reset rule, every run
   * - one wrong bit in one cost beat
     - result beats, ``limits``
   * - a result beat that changes while it waits
     - result stream, ``stalls``
   * - ``reg_ack`` high for two cycles
     - register port, every run
   * - ``reg_rdata`` held after the acknowledge
     - register port, every run
   * - an unlisted address that aliases ``COMMIT``
     - ``regs``
   * - ``COMMIT`` during a transfer ignored
     - ``regs``
   * - after a core reset the core keeps the defaults instead of asking for
       the committed copy
     - ``core_reset``
   * - no transfer of the defaults after a register reset
     - ``reg_reset``
   * - a cost beat kept across a core reset
     - ``core_reset``
   * - the window dropped at d = 8
     - watchdog, ``framing``
   * - CU loader starting a CU on sample beats without a header
     - watchdog, ``framing``
   * - ``CAND_COUNT`` one too high
     - counters, every run that reads them

Mutants that survive
--------------------

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic. Of the survivors of the first draw, the change to the corner check of
the candidate validity (``log2_width_q[2]`` stuck at 1 in the case for width
4) is now caught by ``limits`` through the last ``coarse`` CU. The six below
change nothing that the ports can show, so no test can catch them. The
numbers are those of the draw in ``mutants/mutants.csv``. Each reason was also
checked in all twelve runs with a probe in a copy of the RTL that flagged the
condition under which the mutant could act. Only the early drain of 101 was
seen, once for each ``coarse`` CU.

.. list-table::
   :header-rows: 1

   * - number
     - change
     - reason
   * - 19
     - clock of ``u_regs.u_snapshot_gate`` inverted, so the snapshot loads on
       the falling edge of the load cycle
     - The committed copy is held from the start of a transfer until after
       its acknowledge, so both edges take the same value. A load happens
       only while no search runs, and nothing reads the snapshot between the
       two edges.
   * - 25
     - ``start_level`` stuck at 0 in the logic of ``gen_dy`` in
       ``ame_level_seq``
     - A level starts only in the check and drain states, where the
       candidate generator is inactive, so ``gen_dy`` holds either way. Every
       translation round also sets ``gen_dy`` before its first candidate.
   * - 27
     - reset value of ``round_kind`` in ``ame_level_seq`` changed from
       round 0 to translation
     - Every level start sets ``round_kind``, and after a reset the first
       candidate always follows a level start. Until then ``round_kind`` is
       read only together with valid flags that reset low.
   * - 92
     - ``on_current`` stuck at 1 in the load condition of ``previous_last`` in
       ``ame_interp_v``
     - It differs only when a new subblock starts in the cycle that the
       vertical engine leaves a previous subblock while a live one waits
       between them. The engine finishes a previous subblock within four
       cycles, but a live subblock takes five cycles to write its nine rows,
       and a subblock cut short belongs to an abandoned candidate, whose rows
       are dropped without their last flag.
   * - 101
     - the ``round_done`` arm of ``drain_wait`` in ``ame_level_seq`` never
       taken
     - A drain may end one cycle sooner when the datapath was already idle in
       the last cycle of the round (the empty half translation round of
       ``coarse``). The best pair is final by then, so only the latency moves,
       by one or two cycles per ``coarse`` CU. The interface does not fix the
       latency of a search, and ``CU_CYCLES`` moves with the cost beat.
   * - 105
     - ``new_subblock`` inverted in the load condition of ``writer_subblock``
       in ``ame_interp_v``
     - ``writer_subblock`` then follows the horizontal stage's subblock
       number one cycle late, which holds between rows. It is read only for
       the first output row of a subblock, which waits for six rows (three
       writes), by which time the register holds the right number.

What is not covered
-------------------

- Fetches outside the window. The bench sees only results, so a fetch that
  aliases inside a bank shows only as a wrong result. The assertion on the
  fetch addresses belongs to the fetch unit.
- The model's level-by-level costs and the row at which each candidate exits.
  Only the final result and the candidate counters are visible at the ports.
- The exact value of ``CAND_CYCLES``, which depends on the pipeline. The bench
  holds it between 5 cycles a subblock and the cycles since reset, and the
  figure goal holds it to 320.
- Scan mode and the chains. ``scan_en`` and ``scan_mode`` stay 0.
- The read value of register bits that the interface does not name, which are
  masked, the read value of ``COMMIT``, and ``STATUS`` bit 0 just after a
  commit made while no search runs, whose length the interface does not give.
- Counter wrap at 2^32, and both resets asserted together in mid-traffic (they
  are asserted together only at power-up).
- Whether X or Z reaches a control output after reset in four-state
  simulation. That is a separate short run.

Release 1.1
-----------

The 1.1 testbench is not kept in ``tb/``, which stays as released in 1.0 so
that make rebuilds the 1.0 database. It is the patch ``eco/tb.patch`` against
the released ``tb/``. Make copies ``rtl/``, ``tb/``, ``model/`` and the cases
into ``build/eco/src``, applies the RTL, model and testbench patches to the
copy, regenerates every case there from the patched model, and runs the
copy's ``tb/run.sh`` from the copy's root::

    make eco-src eco-cases eco-bench

The bench finds its cases under the folder that the macro ``AME_CASES`` names,
``tests/cases/`` by default, relative to where the bench runs. Sign-off runs the
bench from the project root, so the ECO's design description defines
``AME_CASES`` as ``build/eco/src/tests/cases/``. To change the 1.1 bench, edit a
patched copy of ``tb/`` and write the patch again against the released files,
with the headers ``a/tb/FILE`` and ``b/tb/FILE``.

The run list is the same twelve entries. ``ID`` must read 0x414D4502, bit 14
(``early_exit_off``) joins the ``SEARCH`` fields, and two runs gain checks:

.. list-table::
   :header-rows: 1

   * - run
     - added in 1.1
   * - ``+test=regs``
     - ``early_exit_off`` reads 0 after reset and is set and cleared beside the
       other ``SEARCH`` fields. All ones are written to ``SEARCH`` and to each
       ``RATE`` register and all 32 bits are compared, so every bit outside
       the fields must read 0 (0x00007377 and 0x0000FFFF). ``STATUS`` must
       read exactly 0x2 when idle. Unlisted addresses already read back 0 in
       all 32 bits after a write of all ones in 1.0.
   * - ``+test=config``
     - After the 1.0 part, the cases ``exit_off`` and ``exit_on``: the same
       ten 32x32 CUs under ``SEARCH`` 0x7212 and 0x3212. The bench checks that
       the cases differ only in bit 14, searches each with no stall, holds
       every result beat to the model and prints each CU's cycles from the
       first beat of its window to its cost beat. With the bit at 1 no CU may
       take fewer cycles than whole candidates need (the 2048 window beats, 9
       cycles a subblock at the coarse levels and 5 at full resolution, 14148
       cycles here). The counter changes over the two passes must agree with
       the interface document, section "Register port": ``CU_COUNT``,
       ``CAND_COUNT`` and ``CAND_SUBBLOCKS`` equal the model's, ``CAND_CYCLES``
       is the same at both values and ``CU_CYCLES`` is not lower at 1.
   * - ``+test=config``, commit between CUs
     - Under the ``exit_on`` snapshot, the shortest ``exit_on`` CU whose time
       the bit changes (CU 6) is searched with another (CU 0) queued behind
       it. During its search the bench writes ``SEARCH`` with bit 14 set and
       ``COMMIT``, then clears bit 14 again without a commit. The ``COMMIT``
       must be acknowledged before the first CU's cost beat. The first CU must
       take exactly its ``exit_on`` time and the second exactly its
       ``exit_off`` time, so the core takes the committed bit between CUs and
       never during a search, and takes the committed value, not the
       register's later one.

The config run prints two figures, which the ECO's sign-off reads as
``bench_exit_off_cycle_spread`` (goal 0) and ``bench_exit_on_cycle_spread``.
Each is the largest minus the smallest number of cycles from the first beat of
a CU's window to its cost beat over the ten CUs of its case.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - cycles per CU
   * - ``exit_off_cycle_spread``
     - 0
     - 14383 for every CU
   * - ``exit_on_cycle_spread``
     - 10484
     - 3899 to 14383
   * - commit between CUs
     -
     - CU 6 took 3899 (as in ``exit_on``), CU 0 took 14383 (11986 in
       ``exit_on``)

The twelve runs took 10.8 s together in Verilator and 11.4 s in the sign-off
bench check (``design,bench`` passed on the patched RTL).

Each new check was seen to fail on a bad input. The RTL faults were made in a
copy of the patched RTL. None of them fails a run of the bench before these
checks were added, apart from the forced load of the whole snapshot.

.. list-table::
   :header-rows: 1

   * - bad input
     - caught by
   * - ``SEARCH`` bit 15 reads back bit 14
     - ``regs``, ``SEARCH`` reads 0000F377
   * - a ``RATE`` read returns the next ``RATE`` in bits 31:16
     - ``regs``, ``RATE0`` reads AAAAFFFF
   * - ``STATUS`` bit 3 repeats bit 1
     - ``regs``, ``STATUS`` reads 0000000A
   * - the snapshot bit of ``early_exit_off`` loads in every cycle
     - ``config``, CU 6 took 14326 cycles instead of 3899
   * - the snapshot bit of ``early_exit_off`` loads from the register instead
       of the committed copy
     - ``config``, CU 0 took 11986 cycles instead of 14383
   * - the whole snapshot loads in every cycle
     - the 1.0 checks first, a result mismatch in ``regs`` and ``config``
   * - the bench writes the ``COMMIT`` 2500 cycles later, after the first
       CU's cost beat
     - ``config``, the acknowledge check
   * - the bench takes the ``exit_off`` times as the ``exit_on`` ones
     - ``config``, no CU whose time depends on the bit

The 1.1 bench does not check:

- The exact search time. A CU with the bit at 1 is held only to the lower
  bound of whole candidates, and the spread to 0, because the specification
  gives no latency for the pipeline or the drain between rounds.
- The time with stalls, with a candidate skipped at the window edge, or for
  another shape or configuration. Only ``exit_off`` is timed, with one shape
  and one configuration.
- Which row each candidate is dropped at with the bit at 1. The model checks
  that no candidate is dropped before its last row, and the bench sees only
  results, counters and time.
- The exact increase of ``CU_CYCLES`` with the bit at 1, only that it is not
  lower.
- A commit of bit 14 while a window loads before its search, and either reset
  with bit 14 at 1 in the snapshot. The reset runs use the bit at 0.

The early exit off bench below covers the first, second and last items: the
fixed time held exactly to the specification's rule on every shape and three
configurations, edge skips, stalls, each reset alone and commits around a
window load. The row at which a candidate is dropped and the exact increase
of ``CU_CYCLES`` stay unchecked.

Early exit off bench
--------------------

A second testbench, ``ame_exit_off_tb`` in ``bench/``, holds ``early_exit_off``
at 1 wherever the 1.1 bench left it untested: on every CU shape, with
candidates skipped at the window edge, with stalls, across each reset alone and
across a ``COMMIT`` in a window load, and it checks the fixed search time
exactly. It was written from the specification, the interface document and the
1.1 model, and it reads no signal inside ``dut``. It uses the package and the
port monitor of the 1.1 testbench from the patched copy, so every port rule of
section "Checks in every run" applies to it unchanged. It runs as an extra
bench of the sign-off configurations of release 1.1 and of the 1.2 GHz grade,
beside the released testbench.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``bench/ame_exit_off_tb.sv``
     - top module: clocks, resets, case loading, stream sources, result and
       time checks, register port and the runs
   * - ``bench/gen_cases.py``
     - writes the cases from the 1.1 model and checks that each does what it
       is meant to
   * - ``bench/cases/``
     - the generated cases
   * - ``bench/run.sh``
     - builds the bench once and runs every run

Running the bench
^^^^^^^^^^^^^^^^^

Run it on the 1.1 source or on the grade's copy from the project root::

    make exit-off-bench           # 1.1 at 0.943 ns; bench/run.sh reset commit keeps some runs
    make exit-off-bench-grade     # the grade's copy at 0.833 ns

The script builds once in Verilator into ``build/exit_off`` (about 20 s), runs
each entry of the run list and judges it by its last line, ``BENCH PASS``. It
prints one line per run with its time and the fixed time of every group, and
ends with ``N passed, N failed``. The ten runs take about 10 s together. These
variables change what it runs on:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``RTL``
     - ``build/eco/src/rtl/*.sv``
     - design sources, for example the grade's copy in ``build/ame_1200/src/rtl``
   * - ``TB_SRC``
     - ``build/eco/src/tb``
     - where the package, the port monitor and the macro models are taken from
   * - ``EXIT_OFF_BUILD``
     - ``build/exit_off``
     - build folder, which also holds the log of each run
   * - ``PERIOD_NS``
     - 0.943
     - period of ``clk``; use 0.833 for the grade

The cases are generated, so change ``bench/gen_cases.py`` and run it again
instead of editing them::

    make exit-off-cases

It takes about 5 s and ends with ``0 checks failed``.

.. list-table::
   :header-rows: 1

   * - case
     - ``SEARCH``
     - CUs
     - contents
   * - ``mixed_a``
     - 0x7111, steep rates
     - 20
     - The four shapes in the order 16x32, 32x16, 16x16, 32x32, three times,
       with texture, noise, flat, checkerboard, inverted, exact-seed, rotated
       and low-contrast content, placed so that every shape is searched in
       both halves of the CU buffer. Eight steep zooms among them have
       candidates skipped at the window edge under some configurations.
   * - ``mixed_b``
     - 0x6000
     - 20
     - The same CUs with no rotation-zoom round at quarter resolution and
       empty translation rounds at both coarse levels. One 16x16 CU has its
       full-level round 0 replaced by the zero pair and no skip.
   * - ``mixed_c``
     - 0x5323
     - 20
     - The same CUs with wider ranges, no rotation-zoom round at half
       resolution and four refinement rounds.
   * - ``plain``
     - 0x7312, default rates
     - 4
     - 16x16 CUs whose configuration differs from the defaults in
       ``early_exit_off`` alone, for the reset and commit runs.

The three ``mixed`` cases share their windows and CUs, which
``bench/cases/mixed/`` holds. Each case folder names that folder in
``stimulus.txt``. ``meta.hex`` gives, for every CU, its beats, the completed
full-level candidates and their subblocks, and the candidates costed and
skipped at each level. The generator checks that the model gives the same
result beats and candidate counts at both values of the bit, that no
candidate is dropped before its last row at 1, that most CUs are abandoned
early at 0, and that every shape has three or more CUs without a skip and one
with a skip.

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - the run, from the table below
   * - ``+case=NAME``
     - the case
   * - ``+seed=N``
     - seed of the stall pattern, or of the commit offsets in ``commit_load``
   * - ``+from=N``, ``+count=M``
     - in ``timed`` and ``stalls``, send only CUs ``N`` to ``N+M-1``
   * - ``+cases=DIR/``
     - cases folder, ``bench/cases/`` by default
   * - ``+period_ns=P``
     - period of ``clk``, 0.943 by default

Fixed search time
^^^^^^^^^^^^^^^^^

Every CU searched with the bit at 1 and no stall is held to the rule of the
interface document, section "Early exit off". The bench measures the cycles
from the first beat of the CU's window to its cost beat and groups the CUs by
the committed ``SEARCH`` value and the shape. Within a group every CU without
a skipped candidate must take exactly as long as the first one, and every CU
with a skipped candidate must take fewer cycles. Every CU must also take at
least the window's 2048 beats plus 9 cycles a subblock at the coarse levels
and 5 at full resolution for the candidates it costs. A run fails on any
miss, after printing all of them.

The specification gives no exact formula for this time. It fixes the window's
beats and the fetch cycles of the candidates, but gives the drain at a round
boundary only as about 20 cycles and gives no latency from the window's last
beat to the first fetch, between levels, or from the last cost to the cost
beat. The bench prints the part of each time that the fetches do not explain
as ``rest``.

Measured on release 1.1 at both 0.943 and 0.833 ns, in cycles:

.. list-table::
   :header-rows: 1

   * - ``SEARCH``
     - 16x16
     - 16x32
     - 32x16
     - 32x32
   * - 0x7111
     - 4405 (rest 188)
     - 6742 (212)
     - 6742 (212)
     - 11224 (212)
   * - 0x6000
     - 3344 (127)
     - 4513 (127)
     - 4513 (127)
     - 6851 (127)
   * - 0x5323
     - 6355 (210)
     - 10620 (234)
     - 10620 (234)
     - 18958 (234)
   * - 0x7312
     - 5875 (234)
     -
     -
     -

Every CU with a skip finished sooner than its group, by the fetch cycles of
its skipped candidates or by up to five cycles less.

Runs
^^^^

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it does
   * - ``+test=timed +case=mixed_a``, ``mixed_b``, ``mixed_c``
     - Every CU of the case at full rate with the bit at 1, each time held to
       its group, then the same CUs with the bit at 0. Every result beat is
       held to the model. Over each pass ``CU_COUNT``, ``CAND_COUNT`` and
       ``CAND_SUBBLOCKS`` must equal the model's, ``CAND_CYCLES`` must be the
       same at both values, and ``CU_CYCLES`` must not be lower at 1. For each
       CU, neither the time from the window nor the time from the header may
       be longer at 0.
   * - ``+test=stalls +case=mixed_a +seed=1 +from=0 +count=8``, and seeds 2
       (``mixed_b``, CUs 8 to 15) and 3 (``mixed_a``, CUs 12 to 19)
     - The bit at 1 with random gaps on both sources, long ones among them,
       every other result beat held for up to 1500 cycles, random values in
       the spare bits and in idle beats, and register reads at random times.
       Results and counters must match, and each stream must have stalled.
   * - ``+test=core_reset +case=mixed_a``
     - Core reset alone during a search, with 1 committed and in the snapshot
       after two commits, then inside a window load after three commits with
       0 written to the register but not committed. The streams restart in
       the first cycle after release, the registers must keep their values,
       the counters must read 0, and the next CU must take the fixed time of
       1, so the core reloads the committed copy. A commit of the register's
       0 then gives the CU's time at 0 exactly.
   * - ``+test=reg_reset +case=plain``
     - Register reset alone during a search with 1 in the snapshot, after two
       commits and after one, with a read of ``SEARCH`` posted at the reset
       (taken before it) and three cycles into it (taken after it). The read
       in the first cycle after release must return 0x00003312, the CU in
       flight must take the fixed time of 1, and the next CU the time of the
       same CU under the defaults. Then a reset with a ``COMMIT`` of 1 in
       flight during a search at 0: the CU keeps 0 and the next one takes the
       defaults. The counters must not change.
   * - ``+test=commit_load +case=plain +seed=1``, and seed 2
     - A ``COMMIT`` of 1 and then of 0 early in a window load: the transfer
       completes during the load and the CU takes the new value. A
       ``COMMIT`` after the last beats of a window: the CU takes one value or
       the other exactly, and the next CU takes the new one. Twenty
       ``COMMIT`` writes swept from 36 cycles before the last window beat to
       22 after it, flipping the bit each time, with the same rule. A
       ``COMMIT`` 1000 cycles into a search stays pending, and the CU keeps
       its value.

In the sweeps of both seeds on release 1.1, a ``COMMIT`` written 14 or more
cycles before the last window beat reached that CU at 0.943 ns, and one
written 13 or fewer did not. At 0.833 ns the limit lay between 14 and 16
cycles, because the transfer is timed by ``reg_clk``.

Faults that the checks were seen to catch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

While the bench was written, every check was seen to fail on a bad input in a
scratch harness that is not part of the repository: 41 perturbed expected or
measured values in a copy of the bench, 26 changed case files, 7 plusargs that
give a case or a run that the bench must refuse, and four RTL faults in copies
of the patched RTL. ``make exit-off-bench-fails`` repeats the first RTL fault
from the repository and requires the ``timed`` run to report a time miss.

.. list-table::
   :header-rows: 1

   * - RTL fault
     - caught by
   * - ``early_exit_off`` obeyed at full resolution only
     - ``timed``, ``core_reset``, ``reg_reset``, ``commit_load``: times
       below the whole-candidate bound and unequal within a group
   * - snapshot bit loaded from the register instead of the committed copy
     - ``core_reset``: the CU after the reset took its time at 0
   * - register reset leaves ``early_exit_off`` set
     - ``reg_reset``: the first read after release returns 0x00007312
   * - snapshot bit follows the committed copy during a search
     - ``reg_reset`` and ``commit_load``: the CU in flight changes its time

What it does not check
^^^^^^^^^^^^^^^^^^^^^^

- An exact cycle formula, for the reason given above. Two configurations of
  the same candidates and rounds are not compared with each other.
- The time of a CU with a stall, which the rule leaves free, and whether the
  time depends on the rates, since every group holds one configuration.
- ``STATUS`` bit 0 just after a register reset, whose value the interface
  leaves open while the defaults wait for the end of a search.
- That a core reset clears the snapshot before it loads the committed copy
  again. When the two are equal, as they are whenever no transfer is
  pending, a snapshot that survived the reset gives the same results and
  times.
- Which row each candidate is dropped at, and a core reset between the two
  result beats with the bit at 1, which the 1.1 bench tests at 0.
- The rates of 9 and 5 cycles a subblock in the lower bound are those of
  ``LANES = 8``.

Sign-off entry
^^^^^^^^^^^^^^

The sign-off configuration of release 1.1, and that of the grade, run the
bench as an ``[[extra_bench]]`` entry with the run list of ``bench/run.sh``.
Sign-off adds the first clock's period last, 0.943 ns for ``ame_eco`` and
0.833 ns for ``ame_1200``. Its ``bench`` check runs the released testbench
alone, and the extra bench counts in ``coverage`` and ``mutants``. In the
coverage check of ``ame_eco`` all ten runs passed on the 1.1 RTL.

Clock gates of release 2.1
--------------------------

Release 2.1 gates each macro clock pin on the macro's own enable and nine
register groups on their load enables. A gate that never closes changes no
result, so the released testbench can't see it. Two benches in new files
cover the gates.

The gate testbench (``bench/ame_gate_tb.sv``, ``make gate-bench``) drives the
released cases through the released package and port monitor, checks every
result as the released testbench does, and watches each gate's output beside
the access or load condition of its macro or group, read by hierarchical
names below ``dut``. In every judged cycle, reset included, a gate must pulse
exactly when its macro's ``ce_in`` (``wen_in`` or ``ren_in`` for the register
files) was high, or its group loaded or its unit's reset was low, and every
gate must pulse in every cycle while ``scan_en`` is high. An unknown enable or
gate output fails the run and names the gate. The two-state runs judge every
cycle from the first.

``bench/gate_run.sh`` builds the bench once in Verilator and runs the list
below. The runs marked four-state go to the four-state simulator through
``tools/check_sim.sh`` at four threads. Each log is kept in
``build/gate_bench/``, named after the run. The whole list takes about 30 s
after a build of about 50 s. To run only some entries, give part of their
names, for example ``bench/gate_run.sh collide four_state``.

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - ``+test=workload``
     - the workload of the released testbench, 68,682 cycles, and a ``GATE``
       line for each gate with its pulses, which the macro activity check reads
   * - ``+test=stalls`` (three seeds and cases)
     - random stalls on all three streams
   * - ``+test=core_reset``, ``+test=reg_reset``
     - each reset alone in a window load, a CU load and a search
   * - ``+test=commit_load`` (two seeds)
     - a COMMIT around a window load
   * - ``+test=scan`` (two seeds)
     - ``scan_en`` and ``scan_mode`` high while idle and in a search, then
       both resets, after which the next CUs are checked
   * - ``+test=collide`` (workload in five passes, ``exit_on`` in three)
     - CU buffer writes that wait on the SAD stage's reads
   * - ``+test=capture`` (two seeds and cases)
     - capture cycles with ``scan_en`` low and ``scan_mode`` high, in a window
       load and in a search
   * - ``+four_state`` with ``workload``, ``core_reset`` and ``capture``
     - the same checks in four states, from the first edge with the core in
       reset

The collide run holds back the beats of each CU until the CU before it is in
a randomly chosen level of its search, at a random cycle of that level, so
that the loader writes its staged words into the idle half while the SAD
stage reads the other half. A write that meets a read waits one cycle, and
this is the only cycle in which the CU buffer's enable depends on the
arbitration. The bench counts these cycles by level and prints them. A
collide run fails with fewer than 200. The two runs reach the counts below.
The capture runs have 3 to 9 such cycles, because they load a CU during a
search, and the other runs have none.

.. list-table::
   :header-rows: 1

   * - run
     - quarter
     - half
     - full
     - total
   * - ``+test=collide +seed=1 +passes=5``
     - 34
     - 20
     - 210
     - 264
   * - ``+test=collide +seed=2 +case=exit_on``
     - 74
     - 47
     - 201
     - 322

The capture run works as a tester does. In each of four rounds it shifts for
4 to 43 cycles with ``scan_en`` and ``scan_mode`` high and then holds
``scan_en`` low for 1 to 30 capture cycles with ``scan_mode`` still high.
After the last round it asserts ``rst_n`` just after an edge, which reaches
the units directly through the synchroniser bypass, and the register gates
must then pulse through their reset term. ``scan_mode`` falls while ``rst_n``
is still low, the register side is reset, and the next CU is checked. It
does this once in a window load and once in a search with the next CU
loading. A capture run fails with fewer than 8 capture cycles, none with
``rst_n`` low, or no gate that pulsed or stayed closed in them. The runs had
106 to 155 capture cycles, in which 18 of the 20 gates pulsed.

A four-state run is unknown until its reset acts, so its checks start in
the low phase before edge 3 of ``clk``, the first edge at which the core is in
reset. The register gates' enables are known there through their reset term
and are judged at that edge. The registers behind the macro enables are reset
only at that edge, so a macro gate whose enable is still unknown before it
(seven of the eleven) is not judged at that one edge. From then on an unknown
enable fails the run.

``make gate-bench-fails`` runs the whole list on three faulty copies of the
2.1 RTL. In the first the quarter banks' read gates are held open, and in the
second ``low_half``'s gate. Every run must fail with a message that names the
held gate and no other, for example::

    BENCH FAIL: gate u_quarter_bank0.u_read_gate, cycle 4: expected no pulse, ren_in low, saw 1

The third copy holds three faults that only the new runs reach, and every
other run must pass on it.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
     - message
   * - ``u_half_bank0``'s gate held open while ``scan_mode`` is high
     - the two-state capture runs (the four-state one stops at the next fault first)
     - ``gate u_half_bank0.u_clock_gate, cycle 17397: expected no pulse, ce_in low, saw 1``
   * - ``write_valid`` without its reset
     - four-state
     - ``gate u_cu_buffer.u_clock_gate, cycle 3: unknown enable (x)``
   * - the CU buffer access dropped when a write meets a read
     - collide
     - ``result mismatch for case workload CU 3 seq 8``

In this RTL the CU buffer's gate and the macro's ``ce_in`` are driven by one
net, so a fault confined to the collision cycles shows in the results rather
than at the gate. By hand, an enable one cycle late and a missing reset term
were seen to fail at the first affected cycle too.

The memory clock check (``bench/ame_macro_clock_tb.sv``, ``make
macro-clock-bench``) runs the released testbench with a check bound into
each memory model: a memory may be clocked only at an edge at which its
enable is high. It names nothing inside the design, so it runs as an extra
bench of the sign-off of 2.1, where the mutant runs flatten the design and
can't build the gate testbench. It was added for the one survivor of the new
RTL in the first whole sign-off run of 2.1, the test enable of
``u_win_bank1.u_clock_gate`` inverted, which holds that gate open. ``make
macro-clock-bench-fails`` holds the half banks' gates open and requires every
run to fail.

The memory clock check has no cycle in which a CU buffer write waits on a
read, and the register gates are covered by the gate testbench alone.

Clock gates of release 3.0
--------------------------

Release 3.0 removes the CU loader's three stores with their gates and gates
its segment FIFO and its two merge registers instead. The 2.2 gate testbench
names the removed gates and the write signal of the 2.2 loader, so it stays
as it is for the rebuild of 2.2, and 3.0 has a gate testbench of its own
(``bench/ame_gate_compact_tb.sv``, ``make gate-compact-bench``). It judges
the eleven macro gates and eight register gates of 3.0 by the rules of 2.2,
in the seventeen runs of 2.2.

The 3.0 file holds only its gate list, the condition that each gate is
judged against, and the term that counts collisions. The clocks,
ports, checks, stream engine and runs are those of the 2.2 file.
``bench/gate_compact_run.sh`` cuts the 2.2 file at the first and last line of
its gate list into ``build/gate_compact/include/``, puts the 3.0 collision
term in place of the 2.2 one, and runs ``bench/gate_run.sh`` with the 3.0
bench (``GATE_TB``, ``GATE_TOP``, ``GATE_COUNT`` and ``GATE_INCLUDE``, which
default to the 2.2 bench). The cut fails if a marker line is not found
exactly once or the 2.2 term is still there. The logs go to
``build/gate_compact/``, the build takes about 40 s and the runs about 26 s.
To run only some entries, give part of their names, as for 2.2::

    bench/gate_compact_run.sh collide four_state

The gates of 2.2 that remain are judged as before. The two new ones are
judged against the load conditions of their groups.

.. list-table::
   :header-rows: 1

   * - gate
     - group
     - must pulse at an edge with
   * - ``u_cu_loader.u_fifo_gate``
     - ``fifo``, ``pair_hold``
     - ``b_sample``, ``d1_valid`` or ``d2_valid`` high, or ``rst_n`` low
   * - ``u_cu_loader.u_merge_gate``
     - ``merge_word``, ``merge_addr``
     - ``read_valid`` high, or ``rst_n`` low

The loader has an access ready when a merged word waits to be written
(``merge_waiting``) or the FIFO holds a head segment (``head_valid``). A
cycle in which it has one while ``cu_read`` is high is counted as a loader
access that waits on a SAD read. A collide run still fails with fewer than
200 such cycles.

.. list-table::
   :header-rows: 1

   * - run
     - quarter
     - half
     - full
     - total
   * - ``+test=collide +seed=1 +passes=5``
     - 228
     - 121
     - 1,661
     - 2,010
   * - ``+test=collide +seed=2 +case=exit_on``
     - 477
     - 443
     - 1,484
     - 2,404

The capture runs have 39, 13 and 11 (four-state) such cycles, and the other
runs none, because their CUs load while no search runs.

The workload log has a ``GATE`` line for every gate, in the form of 2.2, so
the macro activity check reads it with
``POWER_GATE_LOG=build/gate_compact/test=workload.log``. The register gates'
lines are left aside there. The CU buffer's gate pulses in 11,994 of the
68,682 cycles (17.46%) against 9,852 (14.34%) in 2.2, because every word
now takes seven accesses.

``make gate-compact-bench-fails`` runs the whole list on five faulty copies
of the 3.0 RTL. The first four hold one gate open each: the quarter banks'
read gates, ``low_half``'s gate, ``u_fifo_gate`` and ``u_merge_gate``. Each
of the seventeen runs must fail with a message that names the held gate and
no other, for example::

    BENCH FAIL: gate u_cu_loader.u_fifo_gate, cycle 15: expected no pulse, b_sample | d1_valid | d2_valid low and rst_n high, saw 1

The fifth copy lets the loader write a merged word in a cycle in which the
SAD stage reads, which only the collide runs reach. The two collide runs
must fail, and every other run must pass. The first collide run failed with
``result mismatch for case workload CU 0 seq 5`` until the loader checks
(section "Loader checks") were bound in. Both now fail earlier on the
completion check, because the write-back went to the SAD stage's address
and the word it belonged to still waits in the checker's ledger::

    BENCH FAIL: loader completion: half 1 marked complete while the loader held its CU (0 beats due, 6 FIFO entries, 0 reads in flight, 4 merged words, pushes 000)

The make target accepts either message.

Window-to-cost times
--------------------

In 3.0 the next CU's header waits for a longer load, so a CU's time from
header to cost beat changes, but its time from the first beat of its window
to its cost beat must be that of 2.2. The window-to-cost bench
(``bench/ame_window_cost_tb.sv``) wraps the released testbench unchanged, as
the memory clock check does, and watches its ports alone. It notes the cycle
and ``window_seq`` of every first window beat that moves. At each cost beat
that moves it takes the oldest window, checks that the beat's ``cu_seq`` is
that window's ``window_seq``, and prints one line with cycles counted from
the start of the run::

    WINDOW_COST cu 2 seq 7 window 21773 cost 30379

A cost beat without its window is printed as unpaired, and the last line
counts the CUs timed, the unpaired beats and the windows left open.

``make window-cost-check`` builds the bench on the 2.2 source copy and on the
3.0 one, each with its own cases, runs ``+test=workload`` at 0.833 ns into
``build/window_cost/2.2/`` and ``build/window_cost/3.0/``, and gives both
logs to ``scripts/check_window_cost.py``. The script fails unless both
workloads pass, every ``WINDOW_COST`` line parses, both logs time the same
number of CUs with none unpaired and none open, and every CU, taken in order,
has the same sequence number and the same window-to-cost time in both. It
prints the header-to-cost times beside them for information.

.. list-table::
   :header-rows: 1

   * - CU
     - seq
     - window to cost, 2.2 and 3.0
     - header to cost, 2.2
     - header to cost, 3.0
   * - 0
     - 5
     - 15,847
     - 15,847
     - 15,847
   * - 1
     - 6
     - 5,616
     - 21,299
     - 20,871
   * - 2
     - 7
     - 8,606
     - 14,219
     - 14,219
   * - 3
     - 8
     - 8,403
     - 17,006
     - 17,006
   * - 4
     - 9
     - 14,910
     - 23,310
     - 23,310
   * - 5
     - 10
     - 14,653
     - 29,560
     - 29,560
   * - mean (``cu_cycles``)
     -
     -
     - 20,207
     - 20,136

Only CU 1 moves. Its header waits until CU 0 is complete, 428 cycles later
than in 2.2, while its cost beat stays where its window and search put it.

``make window-cost-check-fails`` moves the cost beat of CU 2 one cycle later
in a copy of the 3.0 log and requires the script to fail on that CU alone.
By hand the script was also seen to fail on a missing log, a failed
workload, an unparsed line, an unpaired beat, a different sequence number
and a different count of CUs.

The check covers the six CUs of the workload without stalls. With stalls
the time is free to differ, and the other runs are not compared.

Release 3.0 loader tests
------------------------

In 3.0 the CU loader builds each subblock word in the free half of the CU
buffer by read-modify-write. The loader testbench (``bench/ame_loader_tb.sv``,
top module ``ame_loader_tb``) checks what this leaves in the buffer, how the
loader shares the port with the SAD stage, and how it behaves through a
header in mid-CU and through each reset alone. It was written from the
specification (section "Release 3.0: the compact derivative", and the CU
pyramid of sections "Decimation" and "Memories") and the interface document,
before the loader's RTL was read. It drives the block at its ports, with the
package and the port monitor of the released testbench from the 3.0 copy, so
every rule of section "Checks in every run" applies. A probe is bound into
every ``fakeram_256x128`` model, and only the instance whose path holds
``u_cu_buffer`` reports. The bench reaches no other name inside the design,
so sign-off can take it as an extra bench for coverage and mutants. The
loader checks (see below) are bound into the loader beside it.

Running the loader bench
^^^^^^^^^^^^^^^^^^^^^^^^

Run it on the 3.0 copy from the project root::

    make loader-bench                   # or bench/loader_run.sh
    bench/loader_run.sh collide reset   # only the runs whose names hold these

The script builds the bench once in Verilator at four threads (about 25 s),
runs each entry at 0.833 ns, prints one line per run and ends with
``N passed, M failed``. The six runs take about 6 s together. It fails,
without running anything, when a source file or the ``shapes`` or
``workload`` case is missing.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``RTL``
     - ``$COMPACT_SRC/rtl/*.sv``
     - design sources, for example a faulty copy
   * - ``COMPACT_SRC``
     - ``build/ame_compact/src``
     - source copy that gives the RTL, the models, the package, the monitor
       and the cases
   * - ``TB_SRC``, ``CASES``
     - ``$COMPACT_SRC/tb``, ``$COMPACT_SRC/tests/cases/``
     - where the testbench files and the cases are taken from
   * - ``LOADER_BUILD``
     - ``build/loader_bench``
     - build folder, which also holds the log of each run
   * - ``PERIOD_NS``
     - 0.833
     - period of ``clk``

The runs take the released cases ``shapes`` (one CU of each shape) and
``workload`` under the default configuration. ``+case=NAME`` replaces the
case and ``+cases=DIR/`` the cases folder.

How the bench follows the loader
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The probe copies the CU buffer's enable, write enable, address and write data
to the bench in the middle of every cycle, so the bench sees each access
before the edge that performs it. It can also take a snapshot of the model's
contents. The bench opens a record at every header that moves, with the
CU's pyramid computed from its sample beats by the rule of section
"Decimation": the full level from bits 9:2 of each lane, and each coarser
level the rounded mean of 2x2 blocks of the level above, one 4x4 subblock a
word at bases 0, 64 and 80. A record's half is the half of its first write.

The loader's accesses are told apart from the SAD stage's by half. A write
always belongs to the CU that is loading. A read of the loading CU's half
belongs to the loader until that CU is complete, and every other read is a
SAD read.

The bench also keeps the specification's segment model: a sample beat of
row ``y`` that moves at one edge pushes two full-level segments at the next
edge, a half-level one at the edge after for odd ``y``, and a quarter-level
one at the edge after that for the odd beats of a row with ``y mod 4 = 3``.
A segment leaves the FIFO at its row-0 write or at its read, and it is done
at its write. The FIFO's entries and the pushes still due are therefore known
after every edge.

A CU is taken as complete when the next header moves after all its beats,
because the interface lets that header in only once the CU's last word is
written. The first SAD read of its half was not used, because the bench can
tell it from a loader read only by counting the loader's accesses, which the
pyramid check must not depend on. The last CU of a run is checked once the
run is idle.

Checks in every loader run
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - result beats
     - Every result beat equals the model's, as in the released testbench.
   * - no access in reset
     - The CU buffer is not enabled at any edge whose previous edge found
       the core in reset by the monitor's reset model, because the loader's
       flops were reset at that edge.
   * - writes
     - Every write goes to the half of the CU that is loading, and no write
       is made while no CU has been accepted since the last core reset.
   * - probe
     - Exactly one memory model has ``u_cu_buffer`` in its path.
   * - watchdog
     - A run fails when nothing moves for 100,000 cycles or it passes
       1,500,000 cycles.

Loader checks
^^^^^^^^^^^^^

Two rules of section "Read-modify-write" of the specification can't be seen
at the block's ports, so ``bench/ame_loader_check.sv`` binds a checker into
``ame_cu_loader``. It is compiled into every loader run, each extra bench of
``signoff/ame_compact.toml`` and every run of the 3.0 gate testbench, so it
also runs in the four-state simulator. Sign-off's design check fails a bench
of the design's own that reaches inside the design, so the released
testbench in ``compact/design.json`` runs without it. Every released run
still runs with it as an extra bench: five in the memory clock check and the
other seven in an extra bench of ``ame_tb`` itself. It reads the loader's
stream port and CU buffer port, the valid bits of the beat and decimator
stages (``b_sample``, ``d1_valid`` and ``d2_valid``), the segments that they
push and the two ``complete`` bits. It names no signal of the interlock that
the first loader patch held, so it ran unchanged before and after the second
patch removed it.

The checker keeps its own ledger of what the loader holds: the beats still
due of the CU in load (from its header's shape), the FIFO entries (pushes
less head segments taken), the read in flight and the merged words waiting.
A loader access is a CU buffer enable without ``cu_read``. A loader write
while a merged word waits is that word's write-back, and every other loader
access takes the head segment.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - completion
     - At the edge at which a half becomes complete, the loader holds nothing
       of its CU: no beat due, no FIFO entry, no read in flight, no merged
       word and no stage output still to push. A loader write never goes to a
       half that is marked complete.
   * - FIFO order
     - Two segments pushed one after the other never name the same word. At
       one edge the order is full low, full high, half, quarter, and the last
       segment of one edge is paired with the first of the next. That pair
       matters most: with one entry left, the segment pushed at the edge at
       which the head is taken is the next head.

Neither rule was checked before. The released runs can't see a CU marked
complete one write-back early, because no search starts before that write
lands, and two segments of one word in a row only made the interlock wait. A
failure stops the run with one of these messages::

    BENCH FAIL: loader completion: half 0 marked complete while the loader held its CU (0 beats due, 0 FIFO entries, 0 reads in flight, 1 merged words, pushes 000)
    BENCH FAIL: loader completion: write of word 0 into half 0, which is marked complete
    BENCH FAIL: loader FIFO: adjacent segments name word 0, rows 0 and 0

Loader runs
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it does and checks
   * - ``+test=pyramid``
     - Streams the four shapes twice, in orders that put every shape once
       in each half, at full rate. When a CU is complete, every word of its
       shape in its half must equal the pyramid, and it must still do so just
       before the next CU writes into that half. The run fails unless every
       shape was checked in both halves.
   * - ``+test=mid_header``
     - Twelve CUs cut by the next header: a 32x32 CU after 1, 2, 3, 4, 6,
       8, 12 and 16 full rows, which ends rows 0 to 3 of a word at the full
       level (after 1 to 4 rows), at the half level (after 2, 4, 6 and 8) and
       at the quarter level (after 4, 8, 12 and 16), then a 16x16 CU after 3
       rows, a 32x16 CU after 6, a 16x32 CU after 12 and a 16x16 CU one beat
       after 5 rows. The header follows the last beat at once, so the lost
       CU's segments are still in the FIFO, except once after 300 idle
       cycles. Each CU that follows is complete and searched, and its
       pyramid and results must be exact.
   * - ``+test=core_reset``
     - Four core resets in a 32x32 load with the loader alone, each 0 to 3
       cycles after a loader read, with at least 8 segments waiting, then one
       during a search with the next CU loading. The CU source keeps
       ``cu_valid`` high through the reset. After the even ones it offers the
       rest of the lost CU first, which must be dropped, and after the odd
       ones the next header is on the port at release. The reset must meet
       waiting segments (it did in all five, four of them with a word read
       and not yet written back), and the next CUs must be exact and give
       their results.
   * - ``+test=reg_reset``
     - Two register resets in a 32x32 load with the loader alone and one
       during a search with the next CU loading, with ``cu_valid`` held
       high. A read of ``SEARCH`` in the first cycle after release must return
       the default, and the CU that was loading must complete exactly and
       give its result within 30,000 or 40,000 cycles.
   * - ``+test=collide +seed=1``
     - The workload twice. Each CU is held back until the search of the CU
       before it reads a word of a chosen level (full, quarter, full, half in
       turn), then all its beats are offered at once. The FIFO must never
       hold more than its 16 entries or fewer than none, no word may be read
       twice before its write, and ``cu_ready`` may be high after an edge
       only while the entries free after that edge cover the pushes still due
       and the four of one more beat. It counts the SAD reads in which
       segments were waiting and the cycles in which ``cu_ready`` was low in
       mid-CU during a search, and fails below 200 of either.
   * - ``+test=accesses +seed=2``
     - The four shapes and one more 16x16 CU, held back as in ``collide``.
       Every word of every CU must take exactly seven loader accesses in the
       order write, read, write, read, write, read, write, and the write of
       row ``k`` must have rows ``k + 1`` to 3 zero. A loader access to a word
       that the shape does not use fails, and so does a header taken before
       the CU before it has all its words. Every other enable cycle must be a
       SAD read of the CU in search, of one of its words, after the CU and its
       window are complete, and never in the cycle after another SAD read,
       which the specification leaves to the loader. At
       the end the enable cycles must equal the loader's accesses (seven a
       word) and the SAD reads.

The sample values are left to the runs that check the pyramid, so that the
accesses run judges the order and count of accesses alone.

Measured on 3.0:

.. list-table::
   :header-rows: 1

   * - run
     - figure
   * - ``collide``
     - 680 SAD reads with segments waiting, 4,155 cycles of ``cu_ready`` low
       in mid-CU (3,468 during a search), 2,856 loader writes and 2,142
       reads, at most 15 FIFO entries held, and 0 entries to spare at the
       tightest ``cu_ready``
   * - ``accesses``
     - 6,947 enable cycles: 1,470 loader accesses and 5,477 SAD reads (172
       quarter, 371 half, 4,934 full)
   * - ``accesses``, header to complete
     - 16x16 alone 150 cycles, 16x32 in a full level 365, 32x16 in a half
       level 319, 32x32 in a quarter level 630

On the 2.2 source copy (``COMPACT_SRC=build/ame_1200_lp/src``), which writes
each word once from its stores, ``pyramid`` and ``mid_header`` pass. The
reset runs fail because no loader read is ever seen in mid-load, ``collide``
fails on the FIFO rule, which 2.2 does not follow, and ``accesses`` fails at
the first row-0 write, whose rows 1 to 3 are not zero.

Faults that the loader runs were seen to catch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make loader-bench-fails`` plants one fault in each of eight copies of the 3.0
RTL under ``build/loader_bad/``, runs the whole list on each, and fails
unless the run that the fault was planted for fails with the named symptom.
The table gives the runs that failed. With the loader checks bound in, the
released ``workload`` run passes on the first five copies and the released
``shapes`` run fails only on the first. Every released run fails on the last
three, with the completion check's message on the extra enable and with each
check's own message on its fault.

.. list-table::
   :header-rows: 1

   * - fault
     - planted for
     - runs that fail
     - first message of the run planted for
   * - the decimators round half down (``+ 1`` for ``+ 2``), windows
       included
     - ``pyramid``
     - all but ``collide``
     - ``pyramid: CU 0 (16x16, seq 0) in half 0 has 5 wrong words``
   * - a header in mid-CU neither restarts the position nor takes the new
       shape
     - ``mid_header``
     - ``mid_header``
     - ``pyramid: CU 0 (16x16, seq 1) in half 0 has 21 wrong words``
   * - the merge registers keep their valid bits through a core reset
     - ``core_reset``
     - ``core_reset``
     - ``CU buffer write of half 0 word 68 at edge 23906, with the core in
       reset since the edge before``
   * - the loader also reset by the register reset
     - ``reg_reset``
     - ``reg_reset``
     - ``register reset in a load: 1 results missing 30000 cycles later``
   * - the room rule counts a pop in every cycle
     - ``collide``
     - ``collide``
     - ``FIFO: cu_ready high after edge 332 with 3 of 16 entries free and 0
       pushes due``
   * - the CU buffer also enabled in the cycle after each loader read
     - ``accesses``
     - all but ``reg_reset``
     - ``accesses: read at edge 459 is access 8 of CU 0 (16x16, seq 0) word
       13 (full subblock 13), after its last``
   * - a half marked complete while its last merged word waits
       (``written_out`` without ``~merge_waiting``)
     - ``pyramid``
     - all six
     - ``loader completion: half 0 marked complete while the loader held its
       CU (0 beats due, 0 FIFO entries, 0 reads in flight, 1 merged words,
       pushes 000)``
   * - the high full segment pushed with the low one's word
     - ``pyramid``
     - all six
     - ``loader FIFO: adjacent segments name word 0, rows 0 and 0``

A wrong sample value fails every run that checks a pyramid, so the rounding
fault is not confined to its run. The room fault shows in the first CU of
``collide``, with the loader alone, but only ``collide`` judges the rule, and
the results and pyramids of the other runs stay exact on it. ``collide``
also catches the extra enable, because the extra read takes a segment out of
the FIFO's count, and so does the completion check in ``pyramid``,
``mid_header`` and ``core_reset``, whose ledger counts the extra read as a
head taken. The two faults of the loader checks fail every run at the first
CU, with their own messages, and so does every run of the 3.0 gate
testbench, the four-state runs included.

Every other check was seen to fail once while the bench was written, in
scratch copies that are not kept: ten more one-line faults in the 3.0 RTL and
eight perturbed copies of the bench.

.. list-table::
   :header-rows: 1

   * - bad input
     - check that failed
   * - ``u_cu_buffer`` renamed in the top level
     - probe: 0 memory models with ``u_cu_buffer`` in their path
   * - word 83 written with the other half's address bit
     - writes, in ``pyramid`` and ``accesses``
   * - sample beats taken without a header
     - writes: ``CU buffer write of half 0 word 0 at edge 483 with no CU
       loading``, in ``core_reset``
   * - a CU never marked complete
     - watchdog, in ``pyramid``
   * - row-0 segments also read
     - ``accesses``: access 2 of word 0 is a write, expected a read
   * - the quarter word of a 16-wide CU written at 81
     - ``accesses``: write to word 81, unused by 16x16, and ``pyramid``
   * - a CU marked complete with segments still in the FIFO
     - ``pyramid`` (7 wrong words when the next header was taken),
       ``mid_header``, ``core_reset`` and ``collide``, but not ``accesses``,
       whose next CU waits for a search
   * - the SAD stage's address with the loading half's bit
     - ``accesses``: an eighth access of a word
   * - the loader's writes and reads sent to the other half
     - completion: ``loader completion: write of word 0 into half 0, which
       is marked complete``, in ``pyramid``, ``mid_header`` and ``collide``
   * - the bench corrupts a checked word before the next CU's first write
     - ``pyramid``: wrong words until the first write of the next CU
   * - the bench resets the core after the load has ended
     - ``core_reset``: no segment was waiting when the reset acted
   * - the first version of ``collide``, which offered two CUs in one
       search, and the bench's ``cu_ready`` floor raised to 20,000
     - the two floors of ``collide`` (68 waiting SAD reads against 200, and
       3,468 cycles against 20,000)
   * - the bench's SAD read rules inverted or tightened, and its sum of
       enable cycles off by one
     - each of the four SAD read rules and the sum in ``accesses``

What the loader runs do not check
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The order of the SAD stage's reads within a search, and an extra enable of
  a present-half word that is not next to another SAD read. The specification
  gives neither the order nor an exact count of the SAD reads.
- That ``cu_ready`` rises as soon as the room rule allows, and the load
  times, which the specification gives only as about 600 and 750 cycles for
  32x32. The runs print them.
- A waiting SAD read is counted whenever segments wait.
- A head that names the word of the read in flight. The FIFO order check
  shows on every run that it can't occur, but no run makes it occur.
- Stalls on the streams, noise in the spare bits, the four-state simulator,
  a register reset during a commit, and both resets together.

Status reads through resets in 3.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The 3.0 copy of the testbench (``compact/tb/01_status_reset_reads.patch``)
adds two cases to the runs ``core_reset`` and ``reg_reset`` and an age
checker for ``CU_COUNT``. The checker follows the true count from the cost
beats at the result port and from the clear at the third ``clk`` edge that
samples ``rst_n`` low. Every ``CU_COUNT`` read in the two runs must return a
value that the count held between the bound before the request and the
acknowledge. The bound is 16 ``clk`` and 4 ``reg_clk`` cycles (33.3 ns at
833 ps). The only exception is 0 in the first four ``reg_clk`` cycles after
the register side leaves reset, at the third edge that samples ``reg_rst_n``
high.

.. list-table::
   :header-rows: 1

   * - run
     - case and checks
   * - ``core_reset``
     - After the run's last CU (``CU_COUNT`` 1, ``STATUS`` 0x2), ``rst_n`` is
       held low for about 200 cycles while ``CU_COUNT`` and ``STATUS`` are
       read alternately, back to back, until 120 ns after the core leaves
       reset. Every read that starts more than the bound after the clear must
       return ``CU_COUNT`` 0 and ``STATUS`` bits 1 and 2 low. After the
       release ``CU_COUNT`` stays 0, and ``STATUS`` bit 1 never falls once
       read high and must be high in every read that starts more than the
       bound and 8 ``clk`` cycles after the core leaves reset, since the
       transfer of the committed copy is then already waiting.
   * - ``reg_reset``
     - ``reg_rst_n`` is held low over a cost beat and for the bound after
       it, twice, with the first read after release in cycle 0 and then in
       cycle 1, and ``CU_COUNT`` is read back to back. Reads in cycles 0 to
       3 returned 0 and every read from cycle 4 on the new count, at ``clk``
       periods of 0.7, 0.943 and 2.0 ns.

``make compact-status-bench-fails`` builds 3.0 without
``compact/rtl/03_status_crossing.patch`` and fails unless each run fails first
with its own symptom::

    BENCH FAIL: core reset: read 5, CU_COUNT at 55796.700 ns, requested 38.175 ns after the clear, returned 1, expected 0 late in the reset
    BENCH FAIL: register reset: read 3, CU_COUNT at 54091.700 ns in cycle 4 after the reset, returned 6, the count before the reset; expected 7

With the two cases' own checks off, the age checker alone also failed both
runs on that source. The checks leave these open:

- The window is lenient by about one ``reg_clk`` cycle. It opens at the
  request, 3.75 ns before the edge that takes it, and closes at the edge at
  which the acknowledge is seen.
- In ``core_reset`` each register is read only every 20 ns, because the reads
  alternate.
- The four-cycle limit after a register reset holds while ``clk`` is faster
  than about 1.67 ns. A slower ``clk`` can add a cycle.
- The checker also accepts the count from before a cost beat that moved in
  the 16 cycles before a clear, which no run reaches.
- Only ``CU_COUNT`` is checked for age, not the other counters or ``STATUS``
  bit 0.
