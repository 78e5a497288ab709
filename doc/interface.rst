Awka-AME interface
==================

Awka-AME is seen from outside through three streams on ``clk``, a register
port on ``reg_clk``, and the scan port. This document gives everything that is
visible at those ports, with the exact outcome wherever two requests meet on
one address or resource. The search itself is given in the specification.

Ports
-----

All ports but the register port are synchronous to ``clk``. Every input is
sampled on the rising edge and every output changes only on a rising edge of
its own clock.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 5 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - ``clk``
     - reference stream handshake
   * - ``ref_data``
     - in
     - 128
     - ``clk``
     - reference beat
   * - ``cu_valid``, ``cu_ready``
     - in, out
     - 1, 1
     - ``clk``
     - current-CU stream handshake
   * - ``cu_data``
     - in
     - 128
     - ``clk``
     - header or sample beat
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``clk``
     - result stream handshake
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result beat
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - ``reg_clk``
     - register request and write enable
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - transfer acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chain ends; ``scan_out`` is 0 while ``scan_mode`` is 0

Streams
-------

A beat moves on a rising edge of ``clk`` at which both valid and ready are
high. A source must hold valid and data stable until the beat moves. The block
may lower ready at any edge. Each beat carries eight 16-bit lanes, lane ``i``
in bits ``16*i+15:16*i``, with the 10-bit sample in bits 9:0 of the lane. Only
bits 9:2 of a sample are used. The spare bits 15:10 of the lanes carry the
framing marks below, and every spare bit not named here is ignored.

Reference stream
^^^^^^^^^^^^^^^^

A window is 2048 beats of 128 rows of 128 samples, rows top to bottom, 16 beats
a row, and lane ``i`` of beat ``b`` of a row holds column ``8*(b mod 16)+i``.
The window's centre (column 64, row 64) lies on the CU's centre displaced by
``B = (floor(v0x/16), floor(v0y/16))`` full samples, where ``v0`` is the CU's
seed top-left vector.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 15
     - ``first``
     - 1 on the first beat of a window, 0 on every other beat
   * - 14:11
     - ``window_seq``
     - on the first beat, the sequence number of the CU that the window serves

The loader accepts beats only while it holds no complete window. It drops
every beat until one with ``first`` set. A beat with ``first`` set in the
middle of a window starts a new window, and the beats before it are lost.

Current-CU stream
^^^^^^^^^^^^^^^^^

A CU is one header beat followed by its samples, rows top to bottom, 8 samples
a beat in the lane order above (2 beats a row for width 16, 4 for width 32).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127
     - ``header``
     - 1 on a header beat, 0 on every sample beat
   * - 126:123
     - ``cu_seq``
     - CU sequence number, the same as ``window_seq`` of its window
   * - 122
     - ``width32``
     - 0 for width 16, 1 for width 32
   * - 121
     - ``height32``
     - 0 for height 16, 1 for height 32
   * - 111:96
     - ``pos_y``
     - CU row in the picture, returned with the cost
   * - 95:80
     - ``pos_x``
     - CU column in the picture, returned with the cost
   * - 55:42
     - ``seed_v0x``
     - seed top-left vector, x, 14-bit two's complement in 1/16 sample
   * - 41:28
     - ``seed_v0y``
     - seed top-left vector, y
   * - 27:14
     - ``seed_v1x``
     - seed top-right vector, x
   * - 13:0
     - ``seed_v1y``
     - seed top-right vector, y

Bits 120:112 and 79:56 of the header are ignored. The loader drops sample
beats until a header. A header in the middle of a CU starts a new CU, and the
partial one is lost. Up to two CUs are held, one being searched and one
loading, so ``cu_ready`` is low while both halves of the CU buffer are taken.

Result stream
^^^^^^^^^^^^^

Each searched CU gives two beats, vectors first.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - vectors
     - 63
     - 0
   * -
     - 62:59
     - ``cu_seq``
   * -
     - 58:56
     - 0
   * -
     - 55:42, 41:28, 27:14, 13:0
     - ``v0x``, ``v0y``, ``v1x``, ``v1y``, 14-bit two's complement in 1/16 sample, saturated
   * - cost
     - 63
     - 1
   * -
     - 62:59
     - ``cu_seq``
   * -
     - 58:52
     - 0
   * -
     - 51:36
     - ``pos_x``
   * -
     - 35:20
     - ``pos_y``
   * -
     - 19:0
     - ``cost``, saturated at 1048575

``res_valid`` stays high and ``res_data`` stable until the beat moves.

Pairing of CUs and windows
^^^^^^^^^^^^^^^^^^^^^^^^^^

A search starts when a complete CU and a complete window are held, their
sequence numbers are equal, and the cost beat of the search before has moved.
When both are held with different numbers, the older one is dropped: with
``d = (cu_seq - window_seq) mod 16``, the window is dropped for ``d`` from 1 to
7 and the CU for ``d`` from 8 to 15. A dropped CU gives no result. Windows are
loaded only while no search runs, so the next window waits at the port during
a search.

Register port
-------------

A transfer is requested by raising ``reg_req`` with ``reg_we``, ``reg_addr``
and ``reg_wdata`` stable. The block raises ``reg_ack`` for exactly one cycle of
``reg_clk``, no earlier than the cycle after it sees the request, and the
transfer completes in that cycle. For a read, ``reg_rdata`` is valid in that
cycle. It is 0 in every other cycle and in the acknowledge of a write. The
requester lowers ``reg_req`` after the acknowledge or keeps it high for the
next transfer, and ``reg_ack`` is never high in two consecutive cycles.
Addresses that are not listed read 0 and ignore writes. Bits that are not
listed in a register read 0 and must be written 0, so software written for
release 1.0 must write bit 14 of ``SEARCH`` as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - R
     - 0x414D4502
     - block identifier
   * - 0x01
     - ``COMMIT``
     - W
     -
     - writing any value commits the configuration registers
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - 0 commit in flight, 1 core configured, 2 search running
   * - 0x04
     - ``SEARCH``
     - RW
     - 0x00003312
     - 2:0 ``quarter_range``, 6:4 ``half_range``, 9:8 ``full_step``, 12 ``quarter_rz``, 13 ``half_rz``, 14 ``early_exit_off``
   * - 0x10 to 0x1F
     - ``RATE0`` to ``RATE15``
     - RW
     - ``8*k``
     - 15:0 rate of vector-difference class ``k``
   * - 0x20
     - ``CU_COUNT``
     - R
     - 0
     - CUs whose cost beat has moved
   * - 0x21
     - ``CU_CYCLES``
     - R
     - 0
     - sum over those CUs of the cost beat's cycle less the header beat's cycle
   * - 0x22
     - ``CAND_COUNT``
     - R
     - 0
     - completed full-level candidates
   * - 0x23
     - ``CAND_CYCLES``
     - R
     - 0
     - cycles attributed to those candidates
   * - 0x24
     - ``CAND_SUBBLOCKS``
     - R
     - 0
     - subblocks of those candidates

The counters count in the core and are cleared only by a core reset. They wrap
at 2^32. They reach the register side through the status crossing, so a read
returns values that are at most 16 cycles of ``clk`` and 4 cycles of ``reg_clk``
old. In release 3.0 this holds through a core reset, because the crossing
keeps running and carries the cleared counters and ``STATUS`` bits. After a
register reset ends, reads return 0 in ``STATUS`` and in every counter in the
first four cycles of ``reg_clk``, and values within that age from then on.
Releases 1.0 to 2.2 do not meet the age around a reset. Through a core reset
and for up to about 42 ns after it they return the values from before the
reset. After a register reset they return 0 in the first three cycles and
then, for about three cycles, the values that the core held when the register
reset began.

The mean cycles of a full-level candidate, the figure
``full_candidate_cycles``, is ``ceil(64 * CAND_CYCLES / CAND_SUBBLOCKS)``.

With ``early_exit_off`` at 1 the counters count the same events. For the same
CUs and configuration they read as follows:

.. list-table::
   :header-rows: 1

   * - counter
     - with ``early_exit_off`` at 1
   * - ``CU_COUNT``, ``CAND_COUNT``, ``CAND_CYCLES``, ``CAND_SUBBLOCKS``
     - the same as with the bit at 0, so ``full_candidate_cycles`` is the same
   * - ``CU_CYCLES``
     - never less than with the bit at 0, and larger only where, with the bit
       at 0, an abandon stopped a candidate's fetches or ended a round's drain
       sooner, in this CU or in the CU before it

A CU's header waits while both halves of the CU buffer are taken, so its count
from the header beat holds the search of the CU before it.

Early exit off
^^^^^^^^^^^^^^

Setting ``early_exit_off`` turns off the early exit of the search. With the
bit at 1 no candidate is abandoned before its last row, so every candidate that
is costed fetches and costs all its rows. The result beats are exactly the same
at both values of the bit, and only the time of a search can differ.

With the bit at 1 and no stall (every source holds valid high and the result
sink holds ready high), the cycles from the first beat of a CU's window to its
cost beat depend only on the CU's width and height and on the configuration,
as long as no candidate is skipped at the window edge. A candidate that reaches
outside the window is skipped and takes no fetch slot, so a CU with a skipped
candidate finishes sooner than one of the same shape and configuration without
one. A stall on any stream changes the time as well. ``CU_CYCLES`` counts from
the header beat and so is no measure of this time.

The bit is new in release 1.1. Release 1.0 reads 0 in bit 14 of ``SEARCH`` and
ignores writes to it, and its ``ID`` reads 0x414D4501. With ``early_exit_off``
at 0, release 1.1 behaves in mode ``func`` at every port exactly as release
1.0, apart from ``ID``.

Release 2.0
^^^^^^^^^^^

Release 2.0 runs ``clk`` at 833 ps (1.2 GHz) and is otherwise the same block
as release 1.1 at its ports. The pins, their order and layers, the register
map, ``ID`` (0x414D4502), every result beat and every counter are those of
1.1, and so is the number of ``clk`` cycles that a CU takes. The external
delays of the streams stay in picoseconds (section "Port timing" of the
integration notes), so they take a larger share of the period. ``reg_clk``,
the register port and scan shift are unchanged.

Release 2.1
^^^^^^^^^^^

Release 2.1 is release 2.0 with gated memory and register clocks and a new
clock tree. At its ports it is exactly release 2.0 and 1.1: the pins, their
order and layers, ``clk`` at 833 ps and ``reg_clk``, the register map, ``ID``
(0x414D4502), every result beat and counter, and the number of ``clk``
cycles of every CU. What differs is seen only by the integrator: less power,
the clock arrival at the port registers, and new timing models, block
constraints, netlist, SPEF, GDS and scan chains (integration notes, section
"Release 2.1").

Release 3.0
^^^^^^^^^^^

Release 3.0 builds the CU pyramid in the CU buffer itself, so the CU loader
takes fewer beats a cycle. At its ports it is release 2.2, with these
differences on the current-CU stream:

- ``cu_ready`` falls whenever the loader's segment FIFO could not take every
  segment of the beats that it has accepted and of one more beat. Over a
  32x32 CU the stream runs at about one beat in 4.6 cycles, where 2.2 took
  about one beat a cycle.
- ``cu_ready`` stays low from a CU's last beat until that CU is complete,
  and while both halves of the CU buffer hold a complete CU, as in 2.2. It
  can fall in the middle of a CU, so the stream must hold ``cu_valid`` and
  ``cu_data`` until a beat is taken.
- A CU is complete, and the next header can be taken, only when its last
  word is written. The longest time from a CU's header to its completion,
  with the SAD stage reading one cycle in five throughout and the next beat
  always offered, is 739 cycles for 32x32, 373 for 32x16 and 16x32 and 189
  for 16x16. Without SAD reads it is 592, 299 and 152 cycles.
- The workload's mean ``cu_cycles``, from header to cost beat, is lower than
  in 2.2, because the second CU's header is taken later (specification,
  section "Release 3.0"). The time from a window's first beat to its CU's
  cost beat, every result beat and every candidate count are those of 2.2.

The pins keep their edges, order and layers, but their positions follow the
smaller outline (integration notes, section "Release 3.0").

Configuration commit
^^^^^^^^^^^^^^^^^^^^

The search uses a snapshot of ``SEARCH`` (``early_exit_off`` included) and
``RATE0`` to ``RATE15`` that the core holds. Writes change only the
register-side copy. Writing ``COMMIT`` marks a commit as pending. When no
transfer is in flight, a pending commit copies the registers into the
committed copy and starts a transfer. The core takes the committed copy into
its snapshot between CUs, never during a search.
``STATUS`` bit 0 is high from the ``COMMIT`` write until the transfer has
completed. A register reset clears bit 0, and the transfer of the defaults
does not raise it.

Outcomes when requests meet:

- A register write during a transfer changes the register at once and reaches
  the core only with the next commit.
- A ``COMMIT`` write during a transfer stays pending and starts a second
  transfer, with the values at that time, after the first completes. Several
  commits while one is in flight give one more transfer.
- A commit during a search is taken by the core after that CU's search ends,
  so every CU is searched with one configuration.

Resets
------

Each reset is sampled by a two-flop synchroniser of its own clock, for both
assertion and release. Count the rising edges from the first one at which the
reset input is sampled low. The synchroniser's output falls at the second
edge, and from then on the domain's handshake outputs are low. The third edge
resets the domain's flops, which use the synchroniser's output as a
synchronous reset. A transfer that moves at the first or second edge is taken
and then lost with the rest of the domain's state. Release works the same way:
the synchroniser's output rises at the second edge at which the input is
sampled high, and the flops leave reset at the third. A reset pulse must last
at least three cycles of its own clock.

While a domain is in reset its handshake outputs are low: ``ref_ready``,
``cu_ready`` and ``res_valid`` for the core, ``reg_ack`` for the registers.
No transfer moves while the logic behind the port is in reset.

Core reset alone
^^^^^^^^^^^^^^^^

A core reset empties the pipeline, drops the window and both CUs held, drops a
result not yet sent (also between its two beats), clears the performance
counters and the snapshot, and leaves the registers alone. After it, the core
requests the committed copy again and starts no search until the snapshot is
loaded. The loaders drop beats until the next framing mark. The sources are
expected to restart at a CU boundary, and the pairing rule drops a CU or a
window that has lost its partner.

Register reset alone
^^^^^^^^^^^^^^^^^^^^

A register reset restores the register defaults and a pending commit of those
defaults. The core keeps its snapshot and finishes its CU. A transfer that the
core has already taken completes its handshake. One that a search still holds
back is withdrawn, and the core keeps its snapshot until the defaults arrive.
The defaults reach the core through a normal transfer, taken between CUs. A
read in the first cycle after the reset ends returns the default value.

Scan
----

Mode ``shift`` holds ``scan_mode`` and ``scan_en`` at 1 and runs both clocks at
10 ns. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
hold the ``clk`` flops and chain 7 the ``reg_clk`` flops. The scan flops have
only an inverted output, so a chain inverts the data at every stage and the
pattern at ``scan_out[i]`` depends on the chain's length. Release 1.1 has
longer chains than 1.0, because chain 7 gains two stages and chain 0 one for
the flops of ``early_exit_off``. The integration notes,
section "Test", give the length of every chain of 1.1. ``scan_mode`` bypasses
both reset synchronisers, so the resets act directly while it is high, and
``rst_n`` and ``reg_rst_n`` must be held high while the chains shift.
