Awka-AME own checks
===================

Sign-off judges the block's timing, clocks, electrical rules, crossings,
equivalence, coverage and mutants, but it does not shift the scan chains, look
for unknown outputs after reset, measure clock insertion or count the threshold
voltage mix. Four short checks of the project cover those rules. Each one
prints its progress, ends on a line that reads ``PASS`` or ``FAIL`` and exits
with a non-zero status on a failure. A check that cannot run, for example
because its layout or chain record is missing, fails as well.

.. list-table::
   :header-rows: 1

   * - target
     - what it holds
     - limit
     - input
     - time
   * - ``make check-scan``
     - every chain shifts a pattern from ``scan_in[i]`` to ``scan_out[i]``
       through exactly its recorded number of flops
     - the chain record
     - netlist of the placed or routed database
     - 15 s
   * - ``make check-reset-x``
     - no control output is unknown once a reset has acted
     - none
     - RTL, then the routed netlist
     - 1 s and 3 s
   * - ``make check-insertion``
     - clock insertion at SS to every flop and memory clock pin of ``clk``
       and ``reg_clk``
     - 350 ps
     - clock-tree or routed DEF
     - 2 min
   * - ``make check-vt``
     - SLVT share of the standard cells
     - 35% of cells
     - newest DEF
     - 2 s

The limits are the specification's. ``INSERTION_LIMIT_PS`` and
``SLVT_LIMIT_PCT`` hold them in ``scripts/checks.mk``. Every check writes its
logs and scratch files into ``build/checks`` (``CHECK_BUILD``) and uses at most
two threads (``CHECK_THREADS``), so that it can run beside a layout job. The
checks read the layout in ``build/ame`` (``AME_BUILD``) and never rebuild it.

Scan shift
----------

The check writes a netlist from the layout database with ``flow/netlist.tcl``,
simulates it in four states with the testbench ``tb/scan_shift_tb.sv`` and
compares each output with its own input. It takes the routed database
(``route.odb``) once that exists, and the placed one (``placed.odb``) before.
``SCAN_STAGE`` names the database, so you can check any stage that has one::

    make check-scan SCAN_STAGE=cts

The testbench holds ``scan_mode`` and ``scan_en`` at 1, runs both clocks at
10 ns in phase and drives an independent random bit stream into each
``scan_in[i]``. It shifts for the length of the longest chain plus 200 cycles,
and then requires that ``scan_out[i]`` equals ``scan_in[i]`` delayed by the
chain's length in every cycle after the pattern arrives. The SDFH scan flops
have only an inverted output, so a chain with an odd number of flops delivers
the pattern inverted, and the comparison allows for that. Because every flop
starts unknown, a chain that is cut or left unclocked shows unknown or constant
values. On the placed layout the lengths come from the chain record that
placement writes (``build/ame/scan_chains.txt``). On the routed layout they
come from the record that ``scripts/chain_record.py`` traces from each scan
input through the routed netlist (``build/ame/chains.txt``), which must give
every chain the length of the flow's record. The netlist must hold exactly as
many scan flops as the record lists. On a mismatch the testbench looks for the
input and the delay that the output does follow, and prints them. Finally it
lowers ``scan_mode`` and requires all of ``scan_out`` to be 0.

The cell models are generated into ``build/checks/cells.v`` from the Liberty
functions of the LVT and SLVT cells, by Yosys's ``read_liberty``, with empty
modules for cells that have only supply pins (taps, fill and decap). The kit's
own Verilog models name only the RVT cells and hold their data in user-defined
primitives behind timing-check delayed nets, while the layout uses LVT and SLVT
cells, so the Liberty functions serve both flavours with no copy of the kit's
files. Liberty gives the clock gate only as a state table, which the
translation leaves out, so the clock gate takes its model from
``tb/ICGx1_ASAP7_75t_R.sv``. The memories take their models from
``tb/models``. Cells have no delay, so the check proves connectivity and order,
not shift timing, which sign-off covers in mode ``shift``.

Reset state
-----------

``tb/reset_x_tb.sv`` runs the RTL in the four-state simulator, with the clocks
at their functional periods (943 ps and 5 ns). Every register and memory starts
unknown, and both resets are asserted from the start. Once a domain's reset
has acted (the third rising edge of its clock), the testbench samples that
domain's outputs between edges for the rest of the run:

.. list-table::
   :header-rows: 1

   * - output
     - rule
   * - ``ref_ready``, ``cu_ready``, ``res_valid``
     - never unknown, and low while the core is in reset
   * - ``res_data``
     - never unknown while ``res_valid`` is high
   * - ``reg_ack``
     - never unknown, and low while the register domain is in reset
   * - ``reg_rdata``
     - 0 while ``reg_ack`` is low, and never unknown while it is high
   * - ``scan_out``
     - 0 throughout, since ``scan_mode`` is low

After both resets are released, the testbench reads every register and two
unlisted addresses, and loads a 16x16 CU and the first 64 beats of its window,
so that the loaders count. It then asserts the core reset alone and the
register reset alone, each off the clock edge and each followed by a read in
the first cycle after release and by the same traffic. The run also reports
whether ``res_data`` stayed known while ``res_valid`` was low, which the
interface leaves free and the check does not judge.

``make check-reset-x`` runs the same testbench twice: on the RTL
(``check-reset-x-rtl``) and on the routed netlist ``build/ame/final.v``
(``check-reset-x-routed``), so that an output left unknown by synthesis, scan
insertion or timing repair is seen. The netlist run uses the cell models of
the scan check, the memory models in ``tb/models`` and the clock gate's own
model, and every flop and memory word starts unknown. The testbench holds
``scan_en`` and ``scan_mode`` at 0, as in function. The check fails when
there is no routed netlist. ``RESET_X_NETLIST`` names another one, for example
the netlist that ``make scan-netlist`` writes from a database::

    make check-reset-x-routed RESET_X_NETLIST=build/checks/route.v

Clock insertion
---------------

The check reads the kit, the memories and the SS Liberty into OpenROAD with the
functional constraints (``constraints/ame_func.sdc``), propagates the clocks,
and takes the late rising arrival at every clock pin of a flop or memory,
including each register file's write clock. The arrival is counted from the
clock port's edge and includes the port's driving cell and the constraints' 5%
late derate. It reads the newest of ``final.def``, ``groute.def`` and
``cts.def`` in ``build/ame`` (``INSERTION_DEF``). Parasitics come from the SPEF of the same name when there
is one (``INSERTION_SPEF``). Otherwise they are estimated from placement with
the platform's wire RC, and clock wires take the resistance and capacitance of
the layer that the flow builds the tree for (``CTS_WIRE_LAYER``). The first line
of the output says which, and you should read an estimated figure as an
estimate.

The check fails with ``no clock tree in ...`` when none of these exists, or when
any clock pin reaches its port through clock gates alone, which is the case on
the placed layout. The spare flops (``spare_*``) keep their clock tied low until
an ECO uses them, so they are counted apart and left out. Otherwise it prints the number of pins, the minimum, mean
and maximum for each clock, and the ten latest pins, and fails if any pin is
over the limit.

Vt mix
------

``scripts/check_vt.py`` counts the components of the newest DEF in
``build/ame`` (``final.def``, ``groute.def``, ``cts.def``, then ``placed.def``;
``LATEST_DEF``)
by the Vt suffix of their cells and prints a table by flavour. Taps, fill and
decap cells and the memories are listed but not counted, and tie cells are
counted. The share of SLVT cells must not exceed the limit. A component whose
cell has no known suffix, an unplaced component or a count that differs from
the DEF's header fails the check.

Failure tests
-------------

Each check has a target that gives it a bad input and passes only when the
check fails for the expected reason. The inputs are made by scripts in
``tests/cases`` or given by variable.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - expected report
   * - ``make check-scan-fails``
     - ``tests/cases/break_scan.py`` ties the scan input of the middle flop of
       chain 2 low and swaps the outputs of the gates that end chains 5 and 6
     - ``scan_out[2] carries no scan input's pattern`` and ``scan_out[5]
       carries the pattern of scan_in[6]``
   * - ``make check-reset-x-fails``
     - the RTL run leaves the register reset out of the start
       (``+skip_reset=register``), then ``tests/cases/break_reset.py`` ties
       the input of the first flop of the core reset synchroniser in a copy
       of the routed netlist to 1, so that the core is never reset
     - unknown ``reg_rdata`` with ``reg_ack``, then unknown ``ref_ready``,
       ``cu_ready`` and ``res_valid``
   * - ``make check-insertion-fails``
     - the placed layout, then the clock-tree layout against a limit of 100 ps
     - ``no clock tree in build/ame/placed.def``, then ``clock pins over 100
       ps``
   * - ``make check-vt-fails``
     - ``tests/cases/rename_slvt.py`` renames every other LVT cell of the
       newest DEF to its SLVT twin
     - ``check-vt: FAIL, SLVT``

Until a clock tree exists, ``make check-insertion-fails`` shows only the first
of its two failures and then fails itself, because it has no tree to hold to
the tight limit.

Release 1.1
-----------

``make eco-checks`` runs the same four checks on the ECO layout in
``build/eco``, with ``CHECK_BUILD`` at ``build/eco/checks``. The scan check
takes the ECO's chain record, the reset check the patched RTL and the ECO's
routed netlist, and the insertion and Vt checks the ECO's DEF, timed on the
parasitics that ``make eco-handoff`` extracts.

The three new flops of 1.1 are plain DFFHQN cells with a scan multiplexer of
spare gates. The scan check counts such a stage when the chain record names
it and the netlist holds it as a DFFHQN on a clock, not on a spare tie net.
``scripts/chain_record.py`` writes the 1.1 record by tracing each chain from its
scan input through the routed netlist, across buffers and inverters and into
a spare stage through the gate that takes the previous stage, and it fails
unless each new stage stands just before the flop whose scan input it took.

``make eco-checks-fails`` shows these failing: the scan check on a record
that names an unused spare flop (``whose clock is .CLK(spare_05_tie)``), the
tracing on the 1.0 netlist, which holds none of the new stages, and
``check-scan-fails`` on the ECO's netlist.

Release 2.0
-----------

``make grade-checks`` runs the checks of 1.0 on the grade's layouts in
``build/ame_1200``, with two more. ``check-pins`` (``grade/compare_pins.py``)
requires every signal pin of the placed and the routed DEF to have the layer
and shape of the committed 1.0 abstract, and ``check-pins-fails`` moves
``scan_in[0]`` by one track in a copy of the abstract and requires the check
to name it. The floorplan check takes the grade's limit of utilisation
(``UTILISATION_LIMIT``, 53%) and runs on the routed DEF as well
(``check-floorplan-final``). ``check-scan-fails`` runs on the grade's routed
netlist as well. Its fault script, as released in 1.0, finds the chain ends by
the names of their output gates, and placement repair remapped the gate of
chain 5 under a new name, so ``grade/scan_gate_names.py`` first writes a copy
of the netlist in which the gate that it finds behind the buffers of each
``scan_out`` port has its stitched name (``SCAN_FAULT_NAMES``).

``make grade-ir-memories`` reads the project's IR run of the first placed
layout, with the memory power scaled to 1.2 GHz, and requires the drop at
each memory's supply pins to stay within 2%. ``grade-ir-memories-fails``
requires it to fail under a limit of 0.2%.

Release 2.1
-----------

``make lp-checks`` runs every check of 2.0 on the placed and routed layouts of
2.1. Four more hold the targets of 2.1, each with its failure demonstration.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - passes when
     - shown failing by
   * - gate testbench
     - ``gate-bench``
     - every one of the eleven macro gates and nine register gates pulses in
       exactly the cycles in which its macro is read or written, or its group
       loads or is reset, in ten runs that cover the workload, stalls, each
       reset alone, a COMMIT around a window load and scan shift
     - ``gate-bench-fails``: the quarter banks' read gates held open, then
       ``low_half``'s gate held open, each named by the bench
   * - memory clock check
     - ``macro-clock-bench``
     - the released testbench passes five runs with a check bound into each
       memory model that the memory is clocked only at an edge at which it is
       enabled
     - ``macro-clock-bench-fails``: the half banks' gates held open
   * - macro clock activity
     - ``macro-activity``
     - each macro clock pin pulses in the power run of 2.1 in the share of
       cycles that the gate testbench counts for its gate on the same
       workload, within 0.5% of the cycles, with its activity taken from the
       workload
     - ``macro-activity-fails``: the eleven ungated pins of 2.0 against the
       access counts of its RTL
   * - port-register arrival
     - ``lp-arrival``
     - the mean ``clk`` arrival at the port registers of the hand-off timing
       lies within 5 ps of 1.0's at SS and at FF
     - ``lp-arrival-fails``: the arrivals of 2.0
   * - timing models
     - ``lp-model-check``
     - each port's setup and hold slack through the 2.1 views lies within
       5 ps of the flat timing, both ways
     - ``handoff-fails`` of 1.0 (a view written at the wrong corner, budgets
       without a measured arrival)

The gate testbench reaches the gates by names inside the design, so
sign-off's mutant runs, which flatten the design, can't build it; the
memory clock check names nothing inside the design and runs as an extra
bench of the sign-off of 2.1 and 2.2.

Release 2.2
-----------

``make lp-checks`` runs the same checks on 2.2, and ``make signoff`` runs the
arrival and model checks as checks that must pass
(``SIGNOFF_LP_CHECKS``). 2.2 changes three of them.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - passes when
     - shown failing by
   * - gate testbench
     - ``gate-bench``
     - the checks of 2.1 in seventeen runs: those of 2.1, two in which CU
       loader writes wait on SAD reads of the CU buffer in at least 200
       cycles, two of scan shift and capture rounds with ``scan_en`` low,
       and three four-state runs judged from the first edge in reset with no
       gate enable unknown after it
     - ``gate-bench-fails``: the two copies of 2.1, each of whose faults
       every new run must name, and a third copy with three faults that only
       the new runs reach, which must fail exactly those seven runs
   * - timing models
     - ``lp-model-check``
     - each port's setup and hold slack through the 2.2 views of mode
       ``func``, and each scan and clock port's through those of mode
       ``shift``, lies within 5 ps of the flat timing, both ways
     - ``lp-handoff-model-fails``: a 2.1-style view against the 2.2 flat
       timing, and a shift view of the wrong corner
   * - port-register arrival
     - ``lp-arrival``
     - as for 2.1, on the 2.2 layout
     - ``lp-arrival-fails``

The flat timing that the models are held to times each input of a gate
alone, as sign-off's timer does, from 2.2 on (``HANDOFF_MODEL_FIX``).

Release 3.0
-----------

``make compact-checks`` runs the checks of 2.2 on the placed and routed
layouts of 3.0, with one change: the pins of 3.0 keep the edges, order,
layers and shapes of 1.0 but not its places, so ``compact-check-pins``
(``scripts/check_pin_order.py``) holds each signal pin to its released edge,
layer and shape, to its place in the order along that edge, and to at least
48 nm from its neighbours, in place of ``check-pins``. It is shown failing
by ``compact-check-pins-fails``, which swaps the places of ``cu_data[0]`` and
``cu_data[1]`` in a copy of the placed layout. ``make compact-arrival`` and
``make compact-model-check`` hold 3.0 to the arrival and model targets of
2.2, and ``make compact-power`` measures its power and macro activity at its
own ``cu_cycles`` of 20,136.

Release 3.0 removes the CU loader gates that the 2.2 gate testbench names,
so it has a gate testbench of its own. A second check holds the new loader
to the window-to-cost times of 2.2.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - passes when
     - shown failing by
   * - gate testbench
     - ``gate-compact-bench``
     - the checks of 2.2, in its seventeen runs, on the eleven macro gates
       and the eight register gates of 3.0 (``u_fifo_gate`` and
       ``u_merge_gate`` in place of the three store gates), with at least 200
       cycles in each collide run in which a loader access waits on a SAD read
     - ``gate-compact-bench-fails``: four copies, each with one gate held
       open (the quarter banks' read gates, ``low_half``'s gate,
       ``u_fifo_gate``, ``u_merge_gate``) that every run must name, and a
       fifth in which a merged word is written during a SAD read, which must
       fail the two collide runs and no other
   * - window-to-cost times
     - ``window-cost-check``
     - every CU of the workload takes exactly as many cycles from the first
       beat of its window to its cost beat, at the ports, as in 2.2, with the
       CUs matched in order and by sequence number and the same count in both
     - ``window-cost-check-fails``: one CU's cost beat moved one cycle later
       in a copy of the 3.0 log

The window-to-cost check runs the released testbench unchanged on both
source copies with a wrapper that reads only the ports, and
``scripts/check_window_cost.py`` compares the two workload logs. It fails on
a workload that did not pass, a line it cannot read, a cost beat without its
window, a window without its cost beat and a different number of CUs. The
header-to-cost times are printed beside the window-to-cost times but not
judged, since 3.0 takes the second header later by design. The macro
activity check reads the 3.0 gate testbench's workload log with
``POWER_GATE_LOG=build/gate_compact/test=workload.log``.

Rebuilt releases
----------------

Release 1.1 is made on the rebuilt 1.0 layout, and later grades of the design
share the flow scripts with 1.0, so every rebuild of 1.0, 1.1, 2.0 and 2.1
must give exactly the released files. ``views/release_digests.sha256`` holds the SHA-256
digest of each of them: the final DEF, netlist and GDS of each release, the
flow's SPEF of 1.0, 2.0 and 2.1, the traced chain records, and every hand-off
view and timing report, 67 files in all. ``scripts/release_digests.py`` wrote
it from the builds of the release commits of 1.1, 2.0 and 2.1 (``make
release-digests``). It digests a GDS with
the time stamps of its library and structure records set to zero, and a SPEF
without its ``*DATE`` line, because these carry the time of the run.

``make release-digests-check`` compares a build with the file and fails on
any difference, and ``make signoff`` runs it after rebuilding both releases.
``make release-digests-fails`` changes one line of the 1.0 DEF in a copy of
the build and requires the comparison to name that file.

What the checks leave out
-------------------------

- The scan check uses cells without delay, so it shows no hold or setup fault
  on the shift paths, and it shifts without capture cycles, so it does not test
  the functional inputs of the flops or fault coverage.
- The reset check runs the netlist with cells and memories without delay, so
  it shows no timing fault on the reset paths, which sign-off covers. It sees
  an unknown value only where it reaches an output that it samples, so an
  unknown that stays in a data register until traffic overwrites it is not
  found.
- The insertion check gives estimated figures until there is a SPEF, and uses
  the same late derate for every pin. It does not judge skew, which sign-off
  covers in its clock checks.
- The Vt check counts cells, not area or leakage.
- The gate testbench takes the macro's own enable as the truth for its
  gate, so a CU buffer enable that is high in extra cycles passes it. The
  memory clock check finds a gate that passes an idle edge, not one that
  drops an access, which the released testbench's results catch.
- The digests of a rebuilt release are checked by ``make signoff`` only, not
  by CI.
- The window-to-cost check compares the workload alone, six CUs without a
  stall, so a change that moves the search only under stalls or in another
  case is not found. It pairs a cost beat with the oldest open window, which
  holds only while no window is abandoned, as in the workload.
