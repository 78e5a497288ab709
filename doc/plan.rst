Awka-AME specification
======================

Awka-AME is the affine motion estimator of one encoder core. For each coding
unit (CU) of 16 or 32 luma samples in each direction it searches a 128x128
reference window at quarter, half and full resolution and returns the two
control-point vectors (CPMVs) of the four-parameter affine model at 1/16
sample, with their cost. It is one flat ASAP7 macro clocked at 943 ps. The
ports, stream formats and registers are in the interface document. The Python
model in ``model/`` is the executable form of this specification, and where the
two differ this text decides.

Search
------

A CU is searched in four phases. The current-CU buffer is double buffered, so
the next CU loads during a search, but the window banks are not, so the
window of the next CU loads only after the search of the previous one.

1. Load. The reference loader writes the full-resolution window and, through
   two cascaded 2:1 decimators, the half- and quarter-resolution windows. The
   CU loader writes the CU and its two decimated copies (the CU pyramid).
2. Quarter level.
3. Half level.
4. Full level. Its best CPMVs and cost are the result.

Coordinates and vectors
^^^^^^^^^^^^^^^^^^^^^^^

The levels are numbered by their scale: ``L = 0`` quarter, ``L = 1`` half and
``L = 2`` full resolution. At level ``L`` the window is ``N = 32, 64, 128``
samples square and the CU is ``W x H`` samples with ``W = W_full >> (2 - L)``.
The CU's nominal position in the window is ``(ox, oy) = (N/2 - W/2, N/2 - H/2)``.

All search arithmetic uses vectors relative to the window, in 1/16 sample of
the level, held as 16-bit two's complement. With ``B`` the window offset of the
interface document, the relative seed at full resolution is
``s = seed - 16*B`` for all four components (both vectors use the same
offset). The seed at level ``L`` is ``s_L = (s + (1 << (1 - L))) >>> (2 - L)``
for ``L < 2`` and ``s_2 = s``, where ``>>>`` is an arithmetic shift right.

The result is ``v + 16*B`` for the full level's best relative vectors ``v``,
saturated to the 14-bit range of the result beat.

Subblock vectors
^^^^^^^^^^^^^^^^

A candidate is a pair of CPMVs ``(v0, v1)``. Its subblock vectors follow the
derivation of motion vector arrays from affine control-point motion vectors in
ITU-T H.266 (clause 8.5.5.9, four-parameter case), with ``log2W`` the level's
CU width:

- ``dHorX = (v1x - v0x) << (7 - log2W)``, ``dVerX = (v1y - v0y) << (7 - log2W)``,
  ``dHorY = -dVerX``, ``dVerY = dHorX``;
- for subblock ``(i, j)``, column ``i`` and row ``j``, with
  ``xPos = 2 + 4*i`` and ``yPos = 2 + 4*j``:
  ``mx = (v0x << 7) + dHorX*xPos + dHorY*yPos`` and
  ``my = (v0y << 7) + dVerX*xPos + dVerY*yPos``;
- each is rounded as in the standard's rounding process for motion vectors
  (clause 8.5.2.14) with a right shift of 7:
  ``m = (m + 64 - (m >= 0 ? 1 : 0)) >>> 7``.

The standard's clip to 18 bits never acts within the window, so it is left
out. The subblock's 9x9 reference block starts at
``x0 = ox + 4*i + (mx >>> 4) - 2`` and ``y0 = oy + 4*j + (my >>> 4) - 2`` with
phases ``fx = mx & 15`` and ``fy = my & 15``.

A candidate is valid when every subblock's block lies inside the window,
``0 <= x0`` and ``x0 + 8 <= N - 1`` and the same for ``y0``. The positions
are monotonic in ``i`` and ``j``, so the four corner subblocks decide. An
invalid candidate is skipped: it is not costed and takes no fetch slot, but
the sequencer spends one cycle on it, which can delay the search by that cycle.

Interpolation
^^^^^^^^^^^^^

Each subblock is predicted with the 6-tap luma filter that H.266 specifies for
4x4 affine subblocks (the luma interpolation filter coefficients for affine
motion, clause 8.5.6.3.2), at 8-bit sample depth, where the standard's shifts
are 0 after the horizontal pass and 6 after the vertical pass. The taps cover
offsets -2 to +3:

.. list-table::
   :header-rows: 1

   * - phase
     - taps
   * - 0
     - 0, 0, 64, 0, 0, 0
   * - 1
     - 1, -3, 63, 4, -2, 1
   * - 2
     - 1, -5, 62, 8, -3, 1
   * - 3
     - 2, -8, 60, 13, -4, 1
   * - 4
     - 3, -10, 58, 17, -5, 1
   * - 5
     - 3, -11, 52, 26, -8, 2
   * - 6
     - 2, -9, 47, 31, -10, 3
   * - 7
     - 3, -11, 45, 34, -10, 3
   * - 8
     - 3, -11, 40, 40, -11, 3

Phases 9 to 15 use the taps of ``16 - phase`` in reverse order. For reference
samples ``r[y][x]`` of the 9x9 block:

- ``t[y][x] = sum(fH[fx][k] * r[y][x + k])`` for ``k = 0..5``, ``x = 0..3``,
  ``y = 0..8``, 16-bit signed;
- ``u[y][x] = sum(fV[fy][k] * t[y + k][x]) >>> 6`` for ``y = 0..3``;
- ``p[y][x] = clip(0, 255, (u[y][x] + 32) >>> 6)``.

Phase 0 in both directions gives ``p = r[y+2][x+2]``, so a whole-sample
candidate is a plain block match. This separable form equals the standard's
three cases (horizontal only, vertical only, both) for 8-bit samples, followed
by the standard's rounding of a single prediction to 8 bits.

Cost
^^^^

The rate of a candidate at level ``L`` is ``RATE[k]``, where ``k`` is the bit
length of ``d = |v0x - s_L.v0x| + |v0y - s_L.v0y| + |v1x - s_L.v1x| + |v1y - s_L.v1y|``
(0 for ``d = 0``), capped at 15. Its cost is the rate plus the sum of absolute
differences between ``p`` and the CU at that level over all its subblocks,
saturated at ``2^20 - 1``.

The largest reachable cost is ``65535 + 1024*255 = 326655``, so the
saturation never acts at the block's sizes. It is kept because the cost
format is 20 bits wide and saturating, and no test can reach it.

The cost is accumulated one prediction row at a time, in subblock raster
order and rows top to bottom. The running cost starts at the rate, and after
each row ``running = min(2^20 - 1, running + row_sad)``.

Best and early exit
^^^^^^^^^^^^^^^^^^^

Candidates of a level are costed strictly in issue order, and the best cost
and best CPMVs change only when a candidate completes:

- The first candidate of a level always completes and becomes the best.
- Any other candidate is abandoned at the first row after which its running
  cost is at least the best cost. An abandoned candidate changes nothing.
- A candidate that is not abandoned after its last row completes, and its cost
  (which is then below the best) and CPMVs become the best.

The row order fixes which candidates are abandoned, whatever the pipeline's
timing. In the pipeline, an abandoned candidate's remaining fetches stop one
cycle after the decision, even within a subblock, and the next candidate's
first fetch issues in the cycle after that. Every row carries its candidate's
tag, and the column store and the SAD stage drop the rows of an abandoned
candidate.

The early exit is turned off by ``early_exit_off``, bit 14 of ``SEARCH``
(release 1.1), so that the encoder's scheduler can budget a fixed search time
for each CU. The search uses the bit of the core's snapshot, which changes only
between CUs. With it at 1, no candidate at any level is abandoned before its
last row. After its last row, a candidate other than the level's first whose
cost is at least the best cost is abandoned there and changes nothing, exactly
as an abandon at that row does with the bit at 0. Its fetches have all issued
by then, so the next candidate's first fetch follows in the same way as after
such an abandon. With the bit at 0 the search is that of release 1.0.

Both values give the same result. The running cost never falls, so a
candidate that is abandoned early with the bit at 0 ends at or above the best
cost and is abandoned after its last row with the bit at 1. The same
candidates therefore complete, in the same order and with the same costs, and
the best cost and CPMVs of every level, and so every result beat, are exactly
those with the bit at 0. Only the time can differ, because an abandoned
candidate now fetches and costs every row.

Rounds
^^^^^^

A level runs in rounds. The candidates of a round are formed from the best
after the previous round, so a round starts only when every candidate of the
previous one has completed or been abandoned. Candidates whose CPMVs repeat an
earlier candidate are costed again.

.. list-table::
   :header-rows: 1

   * - level
     - round
     - candidates, in issue order
   * - quarter
     - 0
     - the quarter seed ``s_0``
   * -
     - 1
     - translation: for ``dy`` from ``-R`` to ``R``, for ``dx`` from ``-R`` to ``R``, without (0, 0), both CPMVs plus ``(16*dx, 16*dy)``, with ``R = quarter_range``
   * -
     - 2
     - rotation-zoom: the eight table entries in order, if ``quarter_rz`` is set and the CU has more than one subblock at this level
   * - half
     - 0
     - the quarter level's best CPMVs, each component doubled, then the level's seed ``s_1``
   * -
     - 1
     - translation as at quarter with ``R = half_range``
   * -
     - 2
     - rotation-zoom, if ``half_rz`` is set
   * - full
     - 0
     - the half level's best CPMVs, each component doubled, then the level's seed ``s_2``
   * -
     - 1 to ``full_step + 1``
     - refinement with step ``S = 2^(full_step + 1 - round)``: for each of ``v0x``, ``v0y``, ``v1x``, ``v1y``, the best with that component plus ``S``, then minus ``S``

The first round-0 candidate, if invalid, is replaced by the pair of zero
vectors, the CU at its nominal position, which is valid at every level. The
seed that follows it at the half and full levels is skipped if invalid. The
seed is costed again because the coarse levels round it to whole quarter
samples, and a doubled coarse vector then misses a seed that is exactly right
by up to 3/16 sample in every component, which the one-component refinement
steps cannot all repair. Invalid
candidates of the other rounds are skipped. A 16x16 CU is a single subblock at
quarter resolution, where one vector cannot show a rotation, so that level has
no rotation-zoom round.

Rotation-zoom candidates
^^^^^^^^^^^^^^^^^^^^^^^^

The candidates are fixed before the search, so the table ``ame_rz_table``
stores each as two shift-add micro-operations, in the way that the Hough
transform rotator of "CORDIC Based Parallel/Pipelined Architecture for the
Hough Transform" (sections 2.1 and 3) stores the micro-rotation directions of
its fixed angles. A micro-operation updates ``(x, y)`` from the old values:

- rotate by ``+k``: ``(x - (y >>> k), y + (x >>> k))``; by ``-k``: ``(x + (y >>> k), y - (x >>> k))``;
- zoom by ``+k``: ``(x + (x >>> k), y + (y >>> k))``; by ``-k``: ``(x - (x >>> k), y - (y >>> k))``.

.. list-table::
   :header-rows: 1

   * - entry
     - operations
     - effect
   * - 0
     - rotate +4, rotate +5
     - about +0.094 rad
   * - 1
     - rotate -4, rotate -5
     - about -0.094 rad
   * - 2
     - rotate +5, rotate +6
     - about +0.047 rad
   * - 3
     - rotate -5, rotate -6
     - about -0.047 rad
   * - 4
     - zoom +4, zoom +5
     - scale about 1.096
   * - 5
     - zoom -4, zoom -5
     - scale about 0.908
   * - 6
     - zoom +5, zoom +6
     - scale about 1.048
   * - 7
     - zoom -5, zoom -6
     - scale about 0.954

``ame_rz_rotator`` applies an entry to the best pair ``(v0, v1)`` of the
translation round. It turns the top-right control point about the top-left
one and then moves both so that the vector at the CU's centre stays where it
was:

1. ``D = v1 - v0`` and ``P = (16*W + Dx, Dy)``, the top-right corner's
   displacement from the top-left one in 1/16 sample.
2. ``P'`` is ``P`` after the entry's two operations, and ``D' = P' - (16*W, 0)``.
   Because ``P`` holds the CU's width, a pure translation (``D = 0``) still
   turns.
3. With ``E = D' - D``, ``tx`` and ``ty`` are ``E.x`` and ``E.y`` scaled by
   ``H/W``: shifted left by 1 if ``H > W``, arithmetically right by 1 if
   ``H < W``, and unchanged if equal.
4. ``v0' = v0 - ((E.x - ty) >>> 1, (E.y + tx) >>> 1)`` and ``v1' = v0' + D'``.

Step 4 keeps the centre vector, because in the four-parameter model the vector
at ``(W/2, H/2)`` is ``v0 + (Dx/2 - Dy*H/(2W), Dy/2 + Dx*H/(2W))``. Rotating
about the top-left corner instead would move every subblock of a CU whose true
motion is a rotation about its centre, and the correct angle would lose to no
rotation.

Pairing, propagation and the result
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A search starts when the CU and its window carry the same sequence number
(the interface document gives the rule that drops the older of two that do
not) and the cost beat of the search before has moved. The quarter level
starts from ``s_0``. The best CPMVs of a level, doubled, start the next.
After the full level, the result beats carry the absolute CPMVs and the best
cost, and the CU's buffer half and the window are released.

Arithmetic widths
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - relative CPMV component
     - 16-bit two's complement, 1/16 sample of the level
   * - ``mx``, ``my`` before rounding
     - 28-bit two's complement
   * - horizontal filter output ``t``
     - 16-bit two's complement (range -5610 to 21930)
   * - vertical sum before the shift
     - 22-bit two's complement
   * - prediction ``p`` and samples
     - 8-bit unsigned
   * - row SAD
     - 10 bits (at most 1020)
   * - running and best cost
     - 20 bits, saturating

Decimation
^^^^^^^^^^

Each 2:1 decimator replaces a 2x2 block ``a, b, c, d`` by
``(a + b + c + d + 2) >> 2``. The half window is decimated from the full one
and the quarter window from the half one, each aligned to the window's top
left. The CU pyramid is made the same way from the CU, aligned to its top left.

Memories
--------

All nine memories are kit macros behind wrappers with a one-cycle read. They
have typical timing views only, so every figure that rests on them is an
estimate.

.. list-table::
   :header-rows: 1

   * - memory
     - instances
     - macro
     - word
     - bank and address
   * - full window, 128x128
     - ``u_win_bank0`` to ``u_win_bank3``
     - fakeram_256x128
     - 16 samples of one row, column ``16*w`` first in bits 7:0
     - row ``y``, word ``w = 0..7``: bank ``{y[0], w[0]}``, address ``{y[6:1], w[2:1]}``
   * - half window, 64x64
     - ``u_half_bank0``, ``u_half_bank1``
     - fakeram_256x64
     - 8 samples of one row
     - word ``w = 0..7``: bank ``w[0]``, address ``{y[5:0], w[2:1]}``
   * - quarter window, 32x32
     - ``u_quarter_bank0``, ``u_quarter_bank1``
     - fakeregfile_64x64
     - 8 samples of one row
     - word ``w = 0..3``: bank ``w[0]``, address ``{y[4:0], w[1]}``
   * - CU pyramid
     - ``u_cu_buffer``
     - fakeram_256x128
     - one 4x4 subblock, row 0 first, sample ``(x, y)`` in bits ``8*(4*y+x)+7:8*(4*y+x)``
     - half ``h``: ``128*h + base + n`` for subblock ``n`` in raster order, base 0 (full), 64 (half), 80 (quarter)

A 9-sample row segment lies in at most two adjacent words, which are in
different banks, and two adjacent rows are in different banks at full
resolution. So the full level reads two rows a cycle from four banks, and the
coarse levels one row a cycle from two. The window banks are written only in
the load phase and read only in a search, so they need no arbitration. The CU
buffer's single port is shared by the SAD stage, which reads one word a
subblock and always wins, and the CU loader, which writes from a staging store
in the cycles that the SAD stage leaves free.

Pipeline and throughput
-----------------------

With ``LANES = 8`` the full level fetches two reference rows a cycle, so a
subblock takes 5 cycles and a 32x32 candidate 320. The coarse levels fetch one
row a cycle, 9 cycles a subblock. With ``LANES = 4`` every level fetches one
row a cycle and a full-level subblock takes 9 cycles.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - V
     - subblock vector, phases and block position, one subblock ahead
   * - F1
     - bank addresses for two rows, registered beside the macros
   * - F2
     - SRAM read into registers beside the read pins
   * - A
     - row alignment, 9 samples of a 32-sample word pair (16 at coarse levels)
   * - H1 to H3
     - coefficient select, 6 products a lane, adder tree
   * - V1 to V3
     - 9-row column store, vertical 6-tap filter, shift and round to 8 bits
   * - S
     - four absolute differences and their sum
   * - C
     - running cost, saturation, exit compare, best compare and update, in one cycle

Candidates of a round stream back to back. A round boundary waits for the
previous round to drain, about 20 cycles, which is counted in the CU's time
but not in a candidate's.

Performance counters
^^^^^^^^^^^^^^^^^^^^

``CAND_CYCLES`` adds, for each completed full-level candidate, the cycles from
its first fetch to the first fetch of the next candidate of the same round, or,
for the last candidate of a round, to the cycle after its own last fetch. Gaps
between candidates of a round are therefore counted against the candidate
before them, and only the drain at a round boundary is left out.
``CAND_SUBBLOCKS`` adds the same candidates' subblocks. At ``LANES = 8`` with
no gap the figure ``full_candidate_cycles`` is 320.

With ``early_exit_off`` at 1 the counters keep these definitions, and for the
same CUs and configuration they read as follows:

.. list-table::
   :header-rows: 1

   * - counter
     - with ``early_exit_off`` at 1
   * - ``CU_COUNT``
     - the same as with the bit at 0
   * - ``CU_CYCLES``
     - never less than with the bit at 0, and larger only where, with the bit
       at 0, an abandon stopped a candidate's fetches or ended a round's drain
       sooner, in this CU or in the CU before it (whose search the header wait
       holds)
   * - ``CAND_COUNT``
     - the same, because the same full-level candidates complete at both values
   * - ``CAND_SUBBLOCKS``
     - the same, since it counts the subblocks of the same candidates
   * - ``CAND_CYCLES``
     - the same

A completed candidate is never cut at either value, and its span ends at the
first fetch of the next candidate of its round. The extra fetches of a
candidate that is abandoned after its last row fall in that candidate's own
span, which is never added, so ``CAND_CYCLES`` and ``full_candidate_cycles``
do not change. They show only in ``CU_CYCLES``.

Search time with the early exit off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``early_exit_off`` at 1 and the streams never stalled (every source holds
valid high and the result sink holds ready high), the time of a CU from the
first beat of its window to its cost beat depends only on the CU's width and
height and on the configuration, as long as no candidate is skipped at the
window edge. Every costed candidate then takes the fetch time of all its
subblocks, and the configuration fixes the rounds and their candidates. A
skipped candidate takes no fetch slot, but the sequencer spends one cycle on
it, which can delay the search by that cycle. An invalid candidate therefore
changes the number of candidates costed and with it the time.

The time from the header beat to the cost beat, which ``CU_CYCLES`` adds, is
no measure of this. A CU's header waits for a free half of the CU buffer, so
that time holds the search time of the CU before it.

The testbench figure ``exit_off_cycle_spread`` is the largest minus the
smallest number of cycles from the first beat of a CU's window to its cost
beat, over CUs of one shape and configuration with different content, no
stalls and no candidate skipped at the window edge. Its goal is 0. The figure
``exit_on_cycle_spread`` is the same measure with the bit at 0, and is printed
beside it for comparison.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - reference loader
     - ``ame_ref_loader``, ``ame_decimator``
     - accepts reference beats, writes the three windows, owns the window banks' ports
   * - CU loader
     - ``ame_cu_loader``
     - accepts header and samples, builds the pyramid in the free half of the CU buffer
   * - subblock vector generator
     - ``ame_sbv_gen``
     - subblock vectors, phases and block positions of the candidate in flight
   * - window fetch and row alignment
     - ``ame_window_fetch``, ``ame_row_align``
     - bank addresses, read registers, 9-sample row segments
   * - interpolator
     - ``ame_interp_h``, ``ame_interp_v``
     - ``LANES`` horizontal lanes, ``LANES/2`` vertical lanes
   * - SAD and cost
     - ``ame_sad_cost``, ``ame_rate_table``
     - row SAD, running cost, exit, best, rate
   * - level sequencer
     - ``ame_level_seq``, ``ame_rz_table``, ``ame_rz_rotator``
     - pairing, levels, rounds, candidate validity, propagation
   * - result output
     - ``ame_result_out``
     - two result beats a CU
   * - register block
     - ``ame_regs``
     - register port, configuration and status crossings, performance counters
   * - wrappers
     - ``ame_sram_256x128``, ``ame_sram_256x64``, ``ame_rf_64x64``, ``ame_clock_gate``, ``ame_sync``, ``ame_reset_sync``
     - kit macros and cells

Unit interfaces
^^^^^^^^^^^^^^^

Vectors between units are relative, 16-bit, in 1/16 sample of the level.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``ame_ref_loader``
     - ``ame_level_seq``
     - ``window_valid``, ``window_seq[3:0]``
   * - ``ame_level_seq``
     - ``ame_ref_loader``
     - ``window_release`` (pulse)
   * - ``ame_cu_loader``
     - ``ame_level_seq``
     - ``cu_avail``, ``cu_half``, ``cu_seq[3:0]``, ``cu_width32``, ``cu_height32``, ``cu_pos_x[15:0]``, ``cu_pos_y[15:0]``, ``cu_seed_v0x`` .. ``cu_seed_v1y`` (14-bit), for the oldest complete CU
   * - ``ame_level_seq``
     - ``ame_cu_loader``
     - ``cu_release`` (pulse, frees that half)
   * - ``ame_level_seq``
     - datapath
     - ``level[1:0]``, ``log2_width[2:0]``, ``log2_height[2:0]``, ``search_half``, level seed ``seed_v0x`` .. ``seed_v1y``; candidate ``cand_valid``/``cand_ready``, ``cand_v0x`` .. ``cand_v1y``, ``cand_first``, ``cand_round_last``
   * - datapath
     - ``ame_level_seq``
     - ``datapath_idle`` (no candidate in flight), ``best_cost[19:0]``, ``best_v0x`` .. ``best_v1y``
   * - ``ame_window_fetch``
     - ``ame_ref_loader``
     - read requests of the eight banks (enable and address each)
   * - window banks
     - ``ame_row_align``
     - read data
   * - ``ame_sad_cost``
     - ``ame_cu_loader``
     - ``cu_read``, ``cu_read_addr[7:0]``; the read data goes from the buffer to ``ame_sad_cost``
   * - ``ame_level_seq``
     - ``ame_result_out``
     - ``result_valid``/``result_ready``, absolute vectors, cost, ``cu_seq``, position, ``cu_half``
   * - ``ame_regs``
     - core units
     - ``config_valid``, ``quarter_range``, ``half_range``, ``full_step``, ``quarter_rz``, ``half_rz``, ``early_exit_off``, ``rate[16][15:0]``
   * - ``ame_level_seq``
     - ``ame_regs``
     - ``search_idle`` (the snapshot may load), ``search_running``
   * - datapath
     - ``ame_regs``
     - ``perf_cand_done``, ``perf_cand_span[15:0]``, ``perf_cand_subblocks[6:0]``
   * - ``ame_cu_loader``, ``ame_result_out``
     - ``ame_regs``
     - ``perf_cu_start`` with ``cu_half``; ``perf_cu_done`` with ``cu_half``

Clocks, resets and crossings
----------------------------

``clk`` runs the datapath and every SRAM, and ``reg_clk`` only the register
side of ``ame_regs``. No clock is divided or multiplexed.

Each reset passes through ``ame_reset_sync``, two plain flops of its own
clock that synchronise assertion and release, so that the domain's flops and
its handshake outputs change on clock edges only and a running neighbour never
sees ready or valid fall between edges. ``scan_mode`` bypasses both
synchronisers. Every other flop is a scan flop, and each one that has a reset
uses the synchronised reset synchronously. Every clock-gate enable is ORed with its domain's reset, so a
gated unit still takes its reset.

Configuration crosses from ``reg_clk`` to ``clk`` as held data with a
four-phase request and acknowledge. The register side holds the committed copy
stable while its request is up. The core loads the snapshot when it sees the
request, between CUs, and raises the acknowledge. After a core reset the core
raises a need signal that makes the register side send the committed copy
again. After a register reset the register side starts only once the
acknowledge has fallen and four cycles have passed, and then sends the
defaults, so the core never loads a copy that changes under it. Each
request, acknowledge and need passes through ``ame_sync``.

Status and counters cross the other way on a toggle handshake. The core's
request is the inverse of the acknowledge it sees, so it toggles each time the
acknowledge comes back. At each toggle the core loads its held copy, which then
stays stable until the acknowledge returns. The register side captures the
held copy on each toggle that it sees and answers by toggling the
acknowledge. In release 3.0 the core's side of the handshake has no reset, so
the handshake keeps running through a core reset and carries the cleared
counters to the register side. The register reset clears the acknowledge and
the register side's copy, and the first toggle after it is acknowledged
without a capture, because its copy may have been held through the whole
register reset. In releases 1.0 to 2.2 both sides take their domain's reset,
and the first load after a core reset waits 32 cycles, so that a capture
started before the reset finishes under a stable copy.

Modes
^^^^^

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0, and mode ``shift`` holds
both at 1 with both clocks at 10 ns. These case analyses stand only in the
sign-off mode constraints. The flow's constraints leave both free, because a
clock gate whose test enable is held at 1 passes no edge in the timer, and the
flow would then leave the shift paths without hold repair.

Scan and clock gating
^^^^^^^^^^^^^^^^^^^^^

Every flop but the reset synchronisers' becomes an SDFH scan flop after the
floorplan, with eight chains. Chains 0 to 6 hold the ``clk`` flops, balanced
by length, and chain 7 the ``reg_clk`` flops. No chain ends on a
synchroniser's first stage. The chains are stitched by placement after a first
global placement, and again once the clock tree stands: each clock's tree is
walked depth first, always to the nearest branch not yet taken, and the flops
are linked in that order. Nearly every link then joins two flops of one clock
driver, so that the common clock path cancels the on-chip variation on the
link's hold check, and the scan pins follow the new chain ends. Clock gates
are ICG cells behind ``ame_clock_gate`` with their test enable on ``scan_en``,
one for each unit enable: filter lanes, loaders, window read registers,
register writes, the status capture and the configuration snapshot.

Release 1.1 adds the three flops of ``early_exit_off`` to the chains of their
own clocks. The register bit and its committed copy join chain 7, and the
core's snapshot bit joins chain 0, which holds the snapshot flop nearest the
cost stage. Each new stage inverts, as every SDFH stage does. The chain
lengths of 1.1 are given in the integration notes, section "Test".

Floorplan and clocking
----------------------

The outline is a 3:2 rectangle, wider than tall, sized so that standard
cells, taps and memories fill 53% of the core on the final layout. The scan
netlist holds 7,419 um2 of standard cells. Allowing 12% for timing repair,
the clock tree and hold buffers, and adding 102 um2 of taps and 8,895 um2 of
memories, gives a core of 220.86 x 147.42 um (32,559 um2) and, with a margin of
2.16 um, a die of 225.18 x 151.74 um (34,169 um2). The routed layout fills
53.3% of the core. The outline was chosen at RTL freeze and is fixed.

The nine memories stand flush against the north edge in the order of the
data flow, west to east: the CU buffer, the four full-window banks as two
facing pairs, the two half-window banks stacked, and the two quarter-window
register files against the east edge. Every macro's pin edge faces a channel.
The memory row takes 108.7 um of the core's width, which leaves four channels
of 28.0 um, above the 20 um that the read and address registers of two
facing macros need. Each memory's own registers (its address, write data and
read data flops) are kept in a box at the foot of its pin edge, so that the
read path from the macro to its register crosses only a few microns.

The pins follow the streams: ``ref_*`` on the north edge, ``cu_*`` on the
west, ``res_*`` on the east, and the register port, scan port, clocks and
resets on the south. Signals route on M2 to M7. The grid has M1 rails, M5,
M6 and M7 straps, and M8 and M9 straps that carry the supply to the block's
pins on M9, and each memory has straps of its own over its M4 supply pins.

``clk`` enters at the middle of the south edge and feeds a trunk with leaves
by region. Every flop and SRAM clock pin must see at most 350 ps of
insertion at SS, planned at 300. The SRAM clock pins are tapped about 60 ps
ahead of the flops at SS, which gives their read paths that time back. At FF
the taps lead by 21 to 32 ps, so hold into the macros at FF rests on the clock
to output and wire of the registers beside them as well as on the tap. ``reg_clk`` has its own small tree for the
register side of ``ame_regs``.

The block is flat, so its sign-off timing is its flat timing, and no timing
model of a lower level enters it.

Hold margin
^^^^^^^^^^^

Hold repair after the clock tree, at global route and in shift mode keeps a
margin of 4.4 ps at FF above the 8 ps hold uncertainty. It is the sum of two
measured differences, each taken where the flow's figure reads more slack
than the one it stands for:

.. list-table::
   :header-rows: 1

   * - difference at FF
     - measured
     - source
   * - the flow's hold at global route, where the last repair runs, against
       sign-off's on the extracted layout
     - 2.6 ps (+15.0 against +12.4)
     - whole sign-off run of the layout of commit 223c41e
   * - a port's hold timed through the block's Liberty model, as the
       integrator times it, against the flat timing
     - 1.8 ps more slack in the model (``res_ready``)
     - model check of the hand-off views of the same layout
   * - margin
     - 4.4 ps
     -

At SS the flow's hold at global route read 1.5 ps below sign-off's, so that
corner needs no margin of its own. The detailed route and extraction then
move the worst hold end by under 1 ps. The margin is the same for every
class of end, since the repair takes one margin.

Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67, LVT), which
have views at all three corners. One delay cell stands in for a string of
buffers where a path needs much delay. No other repair may pick them, since
they are slow.

Spare cells
-----------

The layout carries groups of spare cells, so that a late functional fix can
be made in the metal layers alone. They are added right after placement is
legalised, before the clock tree, by ``flow/spares.tcl``. Every group holds
the cells below, all LVT at sizes that the layout already uses. One tie-low
cell holds every input of the group low, the clock and data of the flop
included, and every output is left unconnected.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in each group
   * - inverter
     - INVx1
     - 3
   * - buffer
     - BUFx2
     - 2
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 2 each
   * - AOI22, OAI22
     - AOI22x1, OAI22x1
     - 1 each
   * - flop
     - DFFHQNx1
     - 1
   * - tie low
     - TIELOx1
     - 1

The groups are spread from the placement. The core is cut into bins of about
25 um, and every bin whose rows, outside the memories, their halos and the
register boxes, cover at least a quarter of it gets one group at the centre
of that area. A bin then gets one more group for each multiple of the mean
number of ``u_datapath`` registers per bin that it holds, placed at the centre
of those registers, because the interpolator, row alignment and cost logic
hold most of the arithmetic and so most of the likely fixes. Each cell takes
the free sites nearest its group's point. On the current placement this
gives 76 groups (45 on the grid and 31 on the datapath) of 988 cells and
95 um2, which is 1.2% of the standard-cell area and 0.3% of the core. Every
placed cell has a group within 27 um, half of them within 10 um. A group can
make a typical fix by itself: a multiplexer from the AOI22 and an inverter,
an added term from a NAND2 or NOR2, an inverted condition, or a register
stage. The set raises the utilisation by 0.3 points, so the routed layout
stays at the outline's 53% (52.5% routed with the spares).

Every spare is named ``spare_<group>_<kind><n>`` (for example
``spare_17_nand1``), and its group's tie net ``spare_<group>_tie``. The gates,
tie cells and tie nets are dont_touch, so that timing repair neither removes
nor resizes them. The spare flops are not, because the clock tree builder
stops on a dont_touch flop. A spare flop is on no clock tree and no scan
chain while its clock is tied. The floorplan check counts the spares and
holds their inputs tied and their outputs free.

To use spares in an ECO on the routed database:

1. Take the group nearest the logic to be changed, by its name.
2. Clear dont_touch on each spare that you use and on its tie net. The
   database refuses to reconnect them otherwise.
3. Move the inputs that you need from the tie net to the functional nets, and
   connect the output. A flop's clock goes to a leaf of the tree that clocks
   the register it extends, behind the same clock gate. For a register-side
   bit this is the write gate's tree, for a bit of the committed copy the
   plain ``reg_clk`` tree, and for a snapshot bit the snapshot gate's tree.
   In release 1.1 the three flops of ``early_exit_off`` are on
   ``clknet_leaf_14__010923_``, ``clknet_leaf_10_reg_clk_trunk_0_0_net`` and
   ``clknet_leaf_8__010930_``, in that order. A flop on any other leaf must
   take the register's enable as a hold multiplexer in D. The write and
   snapshot gates are the only enables of their registers, so a snapshot bit
   on a plain ``clk`` leaf would otherwise load in every cycle and follow a
   ``COMMIT`` in the middle of a search. The flop has no scan path unless
   spares beside it build a scan multiplexer on a link of a chain of that
   clock, and a flop without one is not covered by the scan test.
4. Route only the changed nets, with no cell moved, so that the base layers
   stay as they were.

Release 1.1 ECO
---------------

Release 1.1 is made on the 1.0 layout that ``make gds`` rebuilds, and
``rtl/``, ``tb/``, ``model/`` and ``tests/cases`` stay as released. The RTL,
model, testbench and case changes are patches in ``eco/``, which ``make
eco-src`` applies to a copy in ``build/eco/src``. The patched RTL is
synthesised as the reference, and the patched cases are generated there.

``eco/edit.tcl`` writes the netlist change on the spares. It finds the released
logic by query, starting from named registers and checking the kind of every
gate that it passes, and takes the nearest free spare of each kind. A new flop
joins the nearest flop of its register whose leaf has at least 10 ps of hold
at FF in mode ``func`` (``ECO_LEAF_HOLD_PS``), because the flop's pin and wire
slow that leaf by about 1.5 ps. Each new flop is a scan stage
``D = scan_en ? previous : function`` built from three NAND2 and an inverter,
inserted before the flop whose scan input it takes.

The patch may use M2 to M5 for its wires (``ECO_TOP_LAYER``), and reaches the
cell pins through V1 on M1. Every net that the change touches is routed
again, so the edit fails if any of them has wires above M5, and V5 to M9 stay
as released. ``eco/route.tcl`` routes the changed nets in a scratch session
read from the edited DEF, in which every other routed net is turned into
special wiring shape by shape, because the router's incremental round moves
neighbouring wires and clock trunks of any wire type. ``eco/splice_def.py``
copies the new wires into the edited DEF. The spliced layout is extracted and
timed in both modes at SS and FF before any figure is taken from it. The
post-route repair of 1.0 adds and resizes cells, so it takes no part.

``signoff/ame_eco.toml`` signs off the ECO with the limits of ``ame``. Its
``[frozen]`` table compares the ECO layout with the rebuilt 1.0 layout and
keeps ports, pins, pin order, outline, placement, base layers and the clock
tree, where the three new flops are the only new sinks. Its goals hold cells
added, moved, removed and resized at 0 and ``exit_off_cycle_spread`` at 0.

Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 is the function of release 1.1 hardened again for a core clock of
1.2 GHz (833 ps) at the same corner, derate and uncertainties. It drops into
the place of 1.x in the encoder core: the outline (die 225.18 x 151.74 um),
pins, pin order and pin layers, ``reg_clk``, the eight scan chains and the
supply pins are those of 1.0. ``rtl/``, ``tb/``, ``model/`` and the 1.1
patches in ``eco/`` do not change, and the grade passes the 1.1 testbench and
model unchanged. Every result beat, register read (``ID`` 0x414D4502 included)
and counter is as in 1.1.

Budgets at 833 ps
^^^^^^^^^^^^^^^^^

The external delays of the streams are the neighbours' clock to output and
the wire across the core, so they stay in picoseconds and take a larger share
of the period. Each figure below is derived from the period and the 1.x
figures.

.. list-table::
   :header-rows: 1

   * - budget
     - 1.x at 943 ps
     - 2.0 at 833 ps
     - derivation
   * - core clock, setup and hold uncertainty
     - 943, 28, 8 ps
     - 833, 28, 8 ps
     - the grade's clock, uncertainties unchanged
   * - logic and wire of one stage at SS
     - about 730 ps
     - about 620 ps
     - the period less 28 ps of uncertainty and about 185 ps of clock to
       output, setup, skew and derate, as at 943 ps
   * - inside a ``ref_`` input or output, after uncertainty
     - 445 ps
     - 335 ps
     - 833 - 470 - 28
   * - inside a ``cu_`` or ``res_`` port, after uncertainty
     - 535 ps
     - 425 ps
     - 833 - 380 - 28
   * - register port, scan shift
     - 2.25 ns each way at 200 MHz, shift at 100 MHz
     - unchanged
     - other clocks
   * - configuration and status crossings, ``rst_n``
     - one core period, 943 ps
     - one core period, 833 ps
     - the handshake loads the held data one core period after the
       synchronised request
   * - clock insertion, every flop and SRAM clock pin at SS
     - at most 350 ps, 37% of the period
     - at most 350 ps, 42% of the period
     - the neighbours' trunk latency is unchanged
   * - SRAM read into the register beside the read pins
     - 943 + 60 - 28 - 240 ps, about 735 ps for setup and wire
     - 833 + 60 - 28 - 240 ps, about 625 ps for setup and wire
     - the macros' clock pins are tapped about 60 ps early, and their
       218 ps access takes 240 ps with the memories' 10% derate
   * - cost loop (running cost, exit and best compare, update)
     - one cycle
     - one cycle, 833 ps
     - a candidate streams a row a cycle
   * - SRAM power for IR, each accessed every cycle
     - 5.0, 3.0, 1.5 mW
     - 5.66, 3.40, 1.70 mW
     - scaled by 1.2 / 1.06 (``fakeram_256x128``, ``fakeram_256x64``,
       ``fakeregfile_64x64``)
   * - SLVT share, IR drop
     - at most 35% of cells, 2% per rail
     - the same
     -
   * - placed cells
     - 50,813 at 1.0
     - about 51,000, under the ceiling of 96,000
     -
   * - utilisation of the core
     - 52.4% at 1.0
     - at most 53% in the same outline
     - about 190 um2 of cell area over 1.0

A full-level candidate still takes 320 cycles (``full_candidate_cycles``) and
the early exit and ``early_exit_off`` work as in 1.1. The search time of a CU
in cycles is that of 1.1 unless a change below adds latency.

How it is made
^^^^^^^^^^^^^^

``make grade-src`` copies the patched 1.1 source of ``build/eco/src`` into
``build/ame_1200/src`` and applies the grade's own RTL patches from
``grade/rtl/``, if any, in order. The layout runs through the scripts of 1.0
with ``grade/settings.mk`` over ``flow/config.mk``, which sets the build
folder, the source, the constraints in ``constraints/ame_1200/`` and the
settings that differ, stage by stage. The floorplan takes the core size
(``CORE_SIZE``) and every pin (``FLOORPLAN_PINS_DEF``) of the rebuilt 1.0
layout, so the memories stand where they stand in 1.0. The 1.0 and 1.1
results stay byte-equal to their recorded digests.

The levers are taken in this order, each judged at placement or global route
on the worst groups: the Vt mix (an SLVT cell has the footprint of its LVT
twin), sizing and buffering within the area left under 53%, placement of the
critical units along the data flow, and then the RTL. An RTL change is a
patch on the 1.1 source with a path report as its reason, keeps the cost loop
in one cycle and a full-level candidate at 320 cycles, and is listed below
with any latency that it adds in CU cycles.

Synthesis at 833 ps estimated a miss of 16 ps, but after placement and the
flow's own repair, which picks SLVT cells where speed is needed, every
register-to-register group met the period at global route of the first run,
with at least 16.6 ps of setup at SS. The only misses were the paths from ``scan_en`` into
the ``reg_clk`` flops of the register block, which the layout constraints
bounded by the configuration crossing: ``scan_en`` arrives half a core period
after the mean clock arrival, and the crossing bound ignores the clock
latency at the far end. Sign-off never times these paths, because the
functional mode holds ``scan_en`` at 0 and shift mode at 1, so the grade's
layout constraints give them the shift-mode budget of a scan port. The run
records "Release 2.0 trial at 833 ps" and "Release 2.0 layout" give the
figures.

Two layout changes followed from the grade's reports. The grade takes every
pin from the 1.0 final layout and leaves the scan pins where they are while
its own chains are stitched, because the stitch of 1.0 places the scan pins
under the chain ends. Hold is repaired once more after detailed routing at FF
alone, in shift mode and then in the functional mode, under the sign-off
constraints. With both corners loaded, a port's budget counts from a
reference register that suits both corners, and at FF that register was
clocked 4.6 ps later than the one that sign-off takes at FF alone, so the
flow saw 5.0 ps of hold where sign-off saw -1.8 ps on ``scan_in[4]``.

RTL changes of the grade: none. The CU cycles of 2.0 are those of 1.1.

Release 2.1: power recovery of the 1.2 GHz grade
-------------------------------------------------

Release 2.1 is release 2.0 with less power. Everything that the encoder core
sees stays as in 2.0: the 833 ps core clock and ``reg_clk``, the corner,
derate and uncertainties, the 1.0 outline, pins, pin order and pin layers,
the eight scan chains and the supplies. Its function is that of 1.1, ``ID``
0x414D4502 included, and so is every cycle count: 320 cycles a full-level
candidate and 20,207 cycles a CU on the workload (``cu_cycles``). It also
aims to clock the port registers again within 5 ps of the trunk latency of
1.x, against which the neighbours close their own port registers; it meets
that at SS and misses it by 2.2 ps at FF (section "Layout" below).

Where the power goes
^^^^^^^^^^^^^^^^^^^^

The measurement of the routed 2.0 layout at TT on the workload (record
"Release 2.0 power by group" in ``runs/``) is the reason for every change of
2.1. It is summed up here.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - power at TT (mW)
   * - macros, the kit model (clock pins and leakage)
     - 9
     - 36.7
   * - macros, the fixed estimates of the limits
     -
     - 38.5
   * - clock network (buffers, inverters and 12 clock gates)
     - 605
     - 6.7
   * - registers (11.2 mW of it at their clock pins)
     - 10,106
     - 13.0
   * - combinational
     - 41,188
     - 4.0
   * - total (sign-off: 99.2 mW)
     - 51,908
     - 99.0

Leakage is 1.3 mW of the total, 1.2 mW of it in the macros. The CU loader
(3.6 mW) and the vertical filter (3.5 mW) draw most of the logic.

Sign-off counts each macro as its fixed estimate (38.5 mW for the nine, as if
every macro were accessed every cycle), plus the clock-pin energy of the
kit's SRAM model at the workload's activity, plus leakage. The model charges
each edge of a clock pin whatever the chip enable, and there are eleven clock
pins, because each 64x64 register file has a write and a read clock. In 2.0
every clock pin toggles every cycle, although the workload reads or writes
each macro in the share of cycles given below.

.. list-table::
   :header-rows: 1

   * - clock pin
     - reads
     - writes
     - cycles accessed
   * - ``u_win_bank0``, ``u_win_bank1``
     - 57.69%
     - 2.24%
     - 59.93%
   * - ``u_win_bank2``, ``u_win_bank3``
     - 53.30%
     - 2.24%
     - 55.53%
   * - ``u_half_bank0``, ``u_half_bank1``
     - 11.37%
     - 2.24%
     - 13.61%
   * - ``u_cu_buffer``
     - 13.82%
     - 0.52%
     - 14.34%
   * - ``u_quarter_bank0/1``, read clock
     - 5.95%
     -
     - 5.95%
   * - ``u_quarter_bank0/1``, write clock
     -
     - 0.56%
     - 0.56%

Gating every pin to its share takes the clock-pin part from 35.5 to 9.2 mW,
for about 72.7 mW in all. Gating the half banks and the register files alone
would give about 81.1 mW, under the goal of 82.0 mW, but the full-window
banks and the CU buffer hold 16 of the 26 mW that gating recovers, so every
macro is gated. Each gate is held to its pulses by the gate testbench and
the macro activity check, not by the power goal.

The register groups that hold in most cycles are the CU loader's staging
stores, which load only while a CU streams in, and the decimators' line
stores of both loaders, which load only on even rows of a window or CU
load.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - cycles loading
     - saving of a gate (mW)
   * - ``u_cu_loader.full_store``
     - 1,024
     - 0.79%
     - 1.38
   * - ``u_ref_loader.u_half_decimator.line``
     - 576
     - 8.95%
     - 0.71
   * - ``u_cu_loader.half_store``
     - 512
     - 0.40%
     - 0.69
   * - ``u_ref_loader.u_quarter_decimator.line``
     - 288
     - 2.24%
     - 0.38
   * - ``u_cu_loader.quarter_store``
     - 256
     - 0.10%
     - 0.35
   * - ``u_datapath.u_sad_cost.vector_memory``
     - 256
     - 0.73%
     - 0.35
   * - ``u_cu_loader.fields``
     - 188
     - 0.01%
     - 0.26
   * - ``u_regs.status_hold``
     - 162
     - 5.55%
     - 0.21
   * - ``u_cu_loader.u_half_decimator.line``
     - 144
     - 0.40%
     - 0.19
   * - ``u_ref_loader.low_half``
     - 64
     - 8.95%
     - 0.08

A gate saves its group's clock-pin power times the share of cycles in which
the group holds, less about 0.7 uW for the gate itself.

Changes
^^^^^^^

Each RTL change is a patch on the 1.1 source in ``lp/rtl/``, applied after
the 1.1 patches to a copy in ``build/ame_1200_lp/src``.

* Macro clock gates (``lp/rtl/01_macro_gates.patch``). Each macro clock pin
  is clocked through its own ``ame_clock_gate`` in the memory's wrapper:
  ``u_clock_gate`` on the single-port SRAMs, ``u_write_gate`` and
  ``u_read_gate`` on the register files. The enable is the macro's own chip
  enable, ``ce``, or ``wen`` and ``ren`` for the register file's write and
  read clocks. The gate's latch is open while ``clk`` is low and passes the
  rising edge that ends a cycle in which the enable is high, which is the
  edge at which the macro samples its enables, address and write data. The
  gate therefore passes exactly the edges at which the macro acts, and the
  macro's function is unchanged. An enable taken one stage earlier would
  block the read edge and pass an idle one. The macro gates have no reset
  term, because a macro holds no reset state. Their test enable is
  ``scan_en``, so in scan shift every macro is clocked as in 2.0.
* Register gates (``lp/rtl/02_register_gates.patch``). The loaders' staging
  and line stores of at least 64 flops are gated, because they load only
  while a window or a CU streams in. The report's other holding groups
  (``vector_memory``, ``status_hold``, ``cu_word`` and five smaller ones, 934
  flops) stay ungated, because each gate adds a branch that the tree must
  balance, and in the first runs of 2.1 the gates' branches set the tree's
  latency. Each register gate keeps the reset term of the block's other
  register gates (its enable is ORed with the unit's reset, active low), so
  that the group is clocked through reset. The macro gates are the exception
  to that rule of section "Clocks, resets and crossings": their enable is
  the macro's own enable alone.

  .. list-table::
     :header-rows: 1

     * - gate
       - group
       - flops
       - enable
     * - ``u_cu_loader.u_full_gate``
       - ``full_store``, ``full_band``
       - 1,030
       - ``b_sample``
     * - ``u_cu_loader.u_half_gate``
       - ``half_store``, ``half_band``, ``pair_hold``
       - 548
       - ``d1_valid``
     * - ``u_cu_loader.u_quarter_gate``
       - ``quarter_store``, ``quarter_band``
       - 258
       - ``d2_valid``
     * - ``u_cu_loader.u_fields_gate``
       - ``fields``
       - 188
       - ``b_header``
     * - ``u_line_gate`` of each decimator (two in each loader)
       - ``line``
       - 576, 288, 144 and 72
       - ``in_valid & ~in_odd_row``
     * - ``u_ref_loader.u_low_half_gate``
       - ``low_half``
       - 64
       - ``b_valid & ~b_beat[0]``

  The gate is the load enable of ``low_half``, and of each decimator's line
  store together with the entry that ``in_index`` selects. The CU loader's
  stores keep their own slot enables inside the gate. Through reset the
  gates are open, so the line stores and ``low_half`` load whatever the beat
  registers hold; each entry is written again before it is read. The
  reference loader's ``half_hold`` and ``quarter_hold`` (32 flops each) stay
  ungated.

The enables meet the gates' setup at their own clock pins. A macro gate stands
beside its macro behind the memory's early tap, so its enable has the time
that the macro's own ``ce`` had in 2.0 less the gate's setup, about 600 ps at
SS. A register gate's enable is a flop output or one gate past it.

On the routed layout the enables of the eleven macro gates have 208 to 504 ps
of setup at SS and at least 83 ps of hold at FF, and those of the core clock's
register gates at least 146 ps of setup at SS and 36 ps of hold at FF.

Layout
^^^^^^

``make lp-all`` builds 2.1 into ``build/ame_1200_lp/`` through the flow of
1.0 with ``lp/settings.mk`` over the grade's settings. The clock tree settings
that differ from 2.0 each answer a cause in the 2.0 reports or in an earlier
2.1 run (record "Release 2.1 clock tree").

* ``CTS_MEMORY_GATES`` and ``CTS_MEMORY_ROOT_CELL``: each memory's gates are
  taken off the core clock before the trunk is built and stand beside the
  memory's clock pins, behind the memory's own tap. The taps hang on a branch
  of their own from the port, a BUFx8 beside the root and a BUFx16f at the
  centre of the memories, and balancing delays them to 60 ps ahead of the
  registers at SS. The trunk's nodes, on which the taps of 2.0 hung, arrive
  too late for a tap and a gate in series. The stage stops where a memory
  leads the registers by less than 30 ps at SS.
* ``CTS_GATE_CELL`` and ``CTS_GATES_OFF_PORT``: every core clock gate takes an
  SLVT ``ICGx4`` in place of the RTL's ``ICGx1``, and each register gate
  stands at the centre of its registers, because the first run's gates drove
  trees of up to 1,030 flops with branches of 140 to 200 ps. Gates of both
  clocks tap the trunk below its root buffer, since gates on the port's own
  net slowed the whole trunk.
* ``CTS_LEAF_REACH`` and ``CTS_RETAP_LEAVES``: a register more than 30 um from
  the median of its leaf's region joins the region with the nearest median,
  and a leaf that still arrives later than the leaves' median by more than
  the balancing tolerance is fed from the trunk net that brings it nearest the
  median. In 2.0 the north-east leaves, which hold the reference loader's
  flops between the half and quarter banks and a few registers far from the
  rest, arrived at 338 ps before balancing, and every other branch was
  delayed to them with 80 delay buffers.

With these the core clock balances to 264.0 ps at SS with 66 delay buffers,
against 293.4 ps with 83 in 2.0. After routing the mean arrival at the port
registers is 255.9 ps at SS and 167.9 ps at FF, against 256.9 and 160.7 ps in
1.x and 288.1 and 181.0 ps in 2.0, and the memories lead the registers by 42
to 66 ps at SS and by 29 to 50 ps at FF. The post-route stage gives the setup slack above 10 ps at SS
to smaller and slower cells (``ECO_RECOVER_POWER``), but on this layout the
tool took its change back, because it cost slack, so no cell was changed.

The views follow the rules of 2.0, and their block constraints take at each
corner the reference register of the port budgets that sign-off's procedure
gives with that corner alone. On the final layout that is the register of
sign-off's own run for ``reg_clk`` at SS, and another register near the mean
for ``clk`` at SS and for both clocks at FF.

Targets
^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - target of 2.1
     - 2.1
   * - power at TT on the workload at 833 ps
     - 99.2 mW
     - at most 82.0 mW (``power_mw``)
     - 66.5 mW
   * - CU cycles on the workload (``cu_cycles``)
     - 20,207
     - exactly 20,207 (``bench_cu_cycles``)
     - 20,207
   * - mean ``clk`` arrival at the port registers, SS and FF
     - 288.1 and 181.0 ps
     - within 5 ps of 1.x's 256.9 and 160.7 ps
     - 255.9 and 167.9 ps, FF missed by 2.2 ps
   * - clock insertion, every flop and SRAM clock pin, gates included
     - 319.4 ps
     - at most 350 ps
     - 287.9 ps
   * - timing models against flat timing at each port
     - within 12 ps on the pessimistic side
     - within 5 ps both ways
     - within 1.1 ps at the streams; 7.9 ps (SS) and 5.1 ps (FF) on the
       pessimistic side at the hold of ``reg_addr[0]`` and ``[1]``, missed
   * - setup, hold, IR, SLVT, utilisation, cells, pins, outline
     - as in the 2.0 section
     - the same limits
     - met (README)

Release 2.2: the gated grade signed off
---------------------------------------

Release 2.2 is release 2.1 with its two missed targets closed, views of mode
``shift`` beside those of ``func``, and a gate testbench that also covers
the CU buffer's arbitration, capture mode and four-state simulation from
reset. Its function, RTL (the 2.1 patches), cycle counts, outline, pins, pin
order, pin layers, chains and supplies are those of 2.1, and it takes the
level ``ame_1200_lp`` with the same locked limits. ``make lp-all`` builds it
into ``build/ame_1200_lp/`` with ``lp/settings_2_2.mk`` over the settings of
2.1, and ``make lp21-all`` rebuilds 2.1 into ``build/ame_1200_lp_2_1/``,
where ``make signoff`` holds it to its recorded digests.

Clock tree
^^^^^^^^^^

On the routed 2.1 layout the north-east corner's leaf and the gates of the
reference loader and the window fetch hang on the root's net, and that net
gives them 62 to 70 ps of wire delay at SS and 61 to 69 ps at FF. Wire delay
hardly falls from SS to FF while cell delay falls by 45%, so those registers
arrive 10 to 13 ps later than a south leaf at FF although balancing matches
them at SS (``make lp-clock-split``, record "Release 2.2 clock tree").

``CTS_TRUNK_NODES`` gives that corner a trunk node of its own. The node is a
BUFx16f at the centre of the reference loader's registers in the box 127 to
220 um by 85 to 149 um (1,172 registers), fed from the root's net. The leaf
``clk_trunk_1_15`` and the six gates whose registers centre in the box hang
on it, and balancing pads them but no longer moves them to another trunk
net. The memory branch starts from a BUFx12 in place of the BUFx8, which
brings the memories 5 ps earlier at SS and 2 ps at FF for 0.8 ps more on
the registers.

The tree balances to 264.3 ps at SS with 83 delay buffers. After routing the
mean arrival at the port registers is within 5 ps of 1.x at both corners,
and the memories lead the registers' mean by 48 to 73 ps at SS and by 25 to
46 ps at FF, against 42 to 66 and 29 to 50 ps in 2.1. The lead at SS is the
plan's; at FF it is 4 ps smaller at the far memories, because the registers
now come earlier there while the memory branch is as before, and the hold
repair adds 60 delay cells at the inputs of the CU buffer and the quarter
banks for it.

Post-route stage
^^^^^^^^^^^^^^^^

With those delay cells the routed layout stood at 53.05% of the core, over
the 53% limit. The router's power recovery took its change back on 2.1 and
2.2, so it is off, and ``ECO_RECOVER_AREA`` takes the buffers and inverters
that the repairs added for setup one size down instead, largest slack first
among those with four times the 10 ps margin at both corners. A size that
lowers the worst setup or hold slack, or breaks a limit, is taken back. The
recovery is a stage of its own between routing and the hold stages. It takes
1,850 cells down for 35 um2, and the changed nets are routed again.

The hold stages time hold at FF alone under the sign-off constraints. Up to
2.1 they read the constraints before the extracted parasitics, so each port
budget counted from the register nearest the mean without wires, which is
not the register that sign-off takes. On 2.2 that hid a miss of -0.7 ps at
FF from ``ref_data[15]`` to ``u_ref_loader.beat_count[5]``, which the stages
saw at +4.9 ps. With ``HOLD_SDC_AFTER_PARASITICS`` they read the constraints
after the parasitics, and the shift stage mends seven endpoints under the
4.4 ps margin with two delay cells and two resized cells.

Timing views
^^^^^^^^^^^^

The 2.1 models read 7.9 ps (SS) and 5.1 ps (FF) less hold slack than the
flat timing at ``reg_addr[0]`` and ``[1]``. The cause is two gates of the
register address decoder, an OA331 whose A1 and B1 take the same inverted
address bit and an OA332 with three inputs on one net. The router's timer
takes inputs that carry one signal as switching together, which makes early
paths faster, and its model writer took a falling input through these gates
7.66 ps faster still than its own flat report, at every slew. Sign-off's
timer takes each input alone. From 2.2 the models and the flat reports that
they are held to time each input alone (``HANDOFF_MODEL_FIX``), and the flat
figures then lie within 0.34 ps of sign-off's at every port.

The block constraints take the reference register of the port budgets by
sign-off's procedure with one corner loaded. Where sign-off's run names
another register, 7 to 27 registers lie within 0.01 ps of the mean and the
two timers' means differ by up to 0.09 ps, so the choice is a near tie worth
at most 0.3 ps. It stays as it is.

The views of 2.2 add timing models and block constraints of mode ``shift``
at SS and FF (``HANDOFF_SHIFT_VIEWS``), because the core times its scan shift
with the block's models too. Both modes are held to 5 ps of the flat timing
at every port both ways (``make lp-model-check``). The integration notes say
what the models of 1.0 to 2.1 misstate.

Targets
^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - target of 2.2
     - 2.2
   * - mean ``clk`` arrival at the port registers, SS and FF
     - 255.9 and 167.9 ps
     - within 5 ps of 1.x's 256.9 and 160.7 ps
     - 259.9 and 164.1 ps
   * - timing models against flat timing at each port, func and shift
     - 7.9 ps (SS) and 5.1 ps (FF) at the hold of ``reg_addr``, func only
     - within 5 ps both ways
     - within 0.95 ps (func) and 1.19 ps (shift)
   * - memories ahead of the registers' mean, SS and FF
     - 42 to 66 and 29 to 50 ps
     - about 60 ps at SS, as in 2.1
     - 48 to 73 and 25 to 46 ps
   * - power, setup at SS, hold at FF, cost loop, insertion, utilisation,
       SLVT share, IR
     - the 2.1 section
     - no worse than 2.1 beyond run-to-run noise; power within 1 mW of
       66.5 mW
     - README, with the sign-off run that gave each figure

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 is release 2.2 with a smaller CU loader, laid out in a smaller
outline. The 2.2 loader turns raster beats into 4x4 subblock words in flop
stores (1,024 flops for the full level, 512 for the half and 256 for the
quarter, with a 14-way word select): 2,602 flops in 9,241 cells. In 3.0 the
loader builds each subblock word in the free half of the CU buffer by
read-modify-write, and the stores, their word select and their three
register gates go. The clock (833 ps), corners, derate, uncertainties, port
budgets, function, ``ID``, register map, candidate cycles, pin edges, pin
order and pin layers, the eight chains, the supplies and the macro gates of
2.1 stay as in 2.2. The outline, the pin positions and the chain lengths
change, and so does the workload's ``cu_cycles`` (see below). It takes the
level ``ame_compact``.

The change is two patches after the 2.1 patches, in ``compact/rtl/``, applied
in order to a copy of the 2.2 source in ``build/ame_compact/src/``: the
loader, and the removal of its interlock after RTL freeze (section
"Read-modify-write"). ``rtl/``, ``tb/``,
``model/`` and every released patch stay as released, and the released
testbench runs on 3.0 unchanged.

CU buffer words
^^^^^^^^^^^^^^^

The CU buffer keeps the word format and addresses of 1.0 (section
"Memories"): one word a 4x4 subblock, row 0 in bits 31:0, half ``h`` at
``128*h``, bases 0, 64 and 80 for the full, half and quarter levels. The SAD
stage reads the present half and the loader the free half, and a read of the
SAD stage always takes the port. The SAD stage captures its read data in the
cycle after its read, so a loader access in that cycle does not disturb it.

Segments
^^^^^^^^

A segment is one row of one word: 32 bits of samples, the word's address
within the half (0 to 83) and the row within the word (0 to 3). The loader
makes them from the stages of 2.2, none of which stalls:

.. list-table::
   :header-rows: 1

   * - level
     - source
     - segments
     - pushed at the edge after the beat's acceptance
   * - full
     - the accepted beat, one cycle later
     - two a sample beat, one for each word that the beat covers
     - first
   * - half
     - the first decimator, on every odd full row
     - one for each beat of an odd row
     - second
   * - quarter
     - the second decimator, on every odd half row, for each pair of half
       segments
     - one for every other half segment of an odd half row
     - third

Beats arrive rows top to bottom, so every word receives its row 0 first.

The segment FIFO and cu_ready
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Segments wait in one FIFO of 16 entries in the order in which they are
pushed, up to four at one edge (two full, one half and one quarter segment,
in that order). ``cu_ready`` is a register, and the stages behind it do not
stall, so the FIFO must have room for every segment that the beats already
accepted can still push. At each edge the loader counts the free entries
after the edge and the pushes still due from the beats accepted before it
(at most seven: four from a beat accepted at that edge, two from the one
before and one from the one before that), and sets ``cu_ready`` for the next
cycle only if the free entries cover those pushes and the four of one more
beat. The FIFO therefore never overflows, and a push is never refused.

``cu_ready`` also stays low, as in 2.2, from a CU's last beat until that CU
is complete, so that the next header never takes the half that is still
being written, and while both halves hold a complete CU.

Read-modify-write
^^^^^^^^^^^^^^^^^

The loader takes one access of the CU buffer in each cycle in which the SAD
stage does not read. In such a cycle it does the first of these that
applies:

#. It writes back the older of the merged words that wait in its two merge
   registers.
#. With no merged word waiting, it takes the segment at the head of the
   FIFO. A row-0 segment is written as a whole word with rows 1 to 3 zero. A
   segment of row 1, 2 or 3 reads its word.
#. Otherwise it leaves the port idle.

At the edge after a loader read, the word on the macro's output, with the
segment's row put in place of the old one, goes into a free merge register.
A read is issued only when both merge registers are empty, and at most one
read is in flight, so two registers always suffice. A segment's word is
therefore never read while an earlier read-modify-write of that word lies
between its read and its write, and a row-0 write never passes one. The
steady order is read, read, write, write: two segments of two words in four
cycles.

Only the head taken in the cycle after a read can meet that read in flight,
because a merged word then waits and holds the FIFO until it is written. That
head never names the word being read, because two segments of one word never
stand next to each other in the FIFO. The segments of a beat and of the
decimators cover other words, the rows of one word are a whole beat row
apart, and after a header in mid-CU the lost CU's last full segment is an odd
word while the new CU's first is word 0. The loader therefore has no
interlock. A checker bound into the loader asserts that no two segments
pushed one after the other name the same word, in every loader run and in a
second run of every released run (testbench guide, section "Loader
checks").

The RTL frozen for 3.0 still held an interlock that made the head wait on a
read of its own word, with an early compare of the entry behind the head. No
input sequence reaches it, so it served no function and no test could
exercise it, and it was removed after freeze (review row 62) by the second
patch. The outline stays as frozen.

A CU is complete when its last beat has been accepted, every stage and the
FIFO are empty, and no read or merged word is left. The loader then marks
its half complete, as in 2.2. The same checker fails when a half is marked
complete while the loader still holds a beat, segment, read or merged word
of its CU, and when a loader write reaches a half that is marked complete.
No search starts early enough to read a word that is still missing, so
without it a loader that completed early would pass every run.

Accesses and load time
^^^^^^^^^^^^^^^^^^^^^^

Every word takes exactly seven accesses: the row-0 write, and a read and a
write for each of rows 1 to 3.

.. list-table::
   :header-rows: 1

   * - CU
     - beats
     - words (full, half, quarter)
     - segments
     - accesses
   * - 32x32
     - 128
     - 84 (64, 16, 4)
     - 336
     - 588
   * - 32x16, 16x32
     - 64
     - 42 (32, 8, 2)
     - 168
     - 294
   * - 16x16
     - 32
     - 21 (16, 4, 1)
     - 84
     - 147

The loader is limited by its accesses, not by the beats. Alone, a 32x32 CU
loads in about 600 cycles from its header, the accesses and a few cycles of
pipeline. During a search the SAD stage takes at most one cycle in five (one
read a subblock, five cycles a subblock at the full level and more at the
coarse levels), so a 32x32 CU loads in about 750 cycles. The CU stream then
runs at about one beat in 4.6 cycles, where 2.2 took about one a cycle. The
measured times, from a header offered with every beat behind it:

.. list-table::
   :header-rows: 1

   * - CU
     - accesses
     - load alone
     - load with the SAD stage reading one cycle in five
   * - 32x32
     - 588
     - 592 cycles
     - 739 cycles
   * - 32x16, 16x32
     - 294
     - 298 and 299 cycles
     - 372 and 373 cycles
   * - 16x16
     - 147
     - 152 cycles
     - 189 cycles

The FIFO holds at most 15 entries.

A CU's window takes at least 2,048 cycles to load (one beat of 8 samples a
cycle for 128 x 128 samples), and the next CU loads during the search of the
previous one, so a search never waits for its CU. The candidate cycles (320
a full-level candidate) and the time from a window's first beat to its CU's
cost beat are therefore those of 2.2.

Why cu_cycles moves
^^^^^^^^^^^^^^^^^^^

``cu_cycles`` counts from a CU's header to its cost beat. A header is taken
only when the previous CU is complete and a half is free. In 2.2 a CU was
complete about 150 to 200 cycles after its header, and in 3.0 it takes at
least 588 cycles. The workload's CUs after the first are set by their
windows and searches, and their headers wait as before. The first CU of the
workload has no search before it, so its header is taken at once in both
releases, but the second CU's header waits for the first CU to complete.
That header therefore comes about 400 cycles later, while its cost beat
does not move, and the mean over the workload falls. On the workload the
second CU's count falls from 21,299 to 20,871 cycles, every other CU's stays
as in 2.2, and ``cu_cycles`` falls from 20,207 to 20,136. Each CU's time from
its window's first beat to its cost beat is that of 2.2.

Header in mid-CU
^^^^^^^^^^^^^^^^

A header accepted before the last beat of the CU that is loading starts a
new CU in the same half, as in 2.2. The segments of the lost CU that wait in
the FIFO are still written, in order, before those of the new CU. The new
CU's row-0 writes then clear every word that it uses, so nothing of the lost
CU remains in them. The words that the new CU does not use are never read.

Resets
^^^^^^

A core reset alone empties the beat and decimator stages, the FIFO, the read
in flight and the merge registers, and marks both halves free, as in
2.2. From the first edge in reset no access of the CU buffer is made. An
access decided at the edge before the reset reaches the loader still takes
place, as in 2.2. From the first cycle after
the reset ``cu_ready`` follows the rules above, and the loader drops sample
beats until a header. A register reset alone does not touch the loader.

Register gates
^^^^^^^^^^^^^^

The beat and header gates of 2.1 stay. The FIFO's 16 entries (656 flops)
and the two merge registers (270 flops, 128 data and 7 address bits each)
hold their contents while the loader is idle, which is about 96% of a CU's
time on the workload. Each of the two
groups therefore gets a gate of its own, open at an edge at which the group
loads or while the core is in reset, as every register gate of 2.1 is:
``u_cu_loader.u_fifo_gate`` at an edge with a push, and
``u_cu_loader.u_merge_gate`` at an edge at which read data is merged. The
loader's gates of 2.2 for the three stores (``u_full_gate``, ``u_half_gate``
and ``u_quarter_gate``) go with the stores. The CU buffer's own gate in its
wrapper is unchanged and pulses at every edge that ends a cycle with an
access. The second decimator's 32-bit pair store loads only with a half-level
push, so it shares ``u_fifo_gate``. The copy of the head for the read in
flight (41 flops) loads at every edge and stays on the free clock.

Outline
^^^^^^^

The outline follows the rule of 1.0 (section "Floorplan and clocking"), with
its allowance taken from the grade. The scan netlist's standard cells, an
allowance for repair, hold cells, spares and the clock tree, the taps and
the nine memories fill 53% of a 3:2 core. The allowance is the growth from
scan netlist to routed layout that 2.2 measured at 833 ps, in square
microns, because the removed stores were gated flops behind a word select
that took no repair, and 12% of the smaller netlist would route at 53.2 to
53.5%. The sides are rounded up to the placement grid, and the die adds
2.16 um each side. The routed layout must then land between 52.5% and 53%.

2.2 grew from 7,600.4 um2 of standard cells in its scan netlist to 8,226.4
um2 on its routed layout (spares included, taps and fill aside), by 626 um2
or 8.2%. The plan's figure of 800 to 850 um2 set 2.1's routed area against
1.0's scan netlist, two different netlists. The rule with 626 um2 returns
2.2's own outline from 2.2's netlist, at 52.90% by the estimate against
52.94% routed.

.. list-table::
   :header-rows: 1

   * - term
     - um2
   * - standard cells of the scan netlist at RTL freeze
     - 7,048.6
   * - growth to the routed layout, as 2.2
     - 626.0
   * - taps, estimated
     - 99.7
   * - nine memories
     - 8,895.0
   * - sum, at 53%
     - 16,669.3, a core of 31,452
   * - core, 217.2 x 144.8 um rounded up to 10 sites and 2 rows
     - 217.620 x 145.260 um, 31,611
   * - die, 2.16 um each side
     - 221.940 x 149.580 um, 33,198

The core is 52.73% full by the estimate, and the die is 2.8% smaller than
2.2's 34,169 um2. The memory row leaves four channels of 27.2 um.

Layout
^^^^^^

You build 3.0 with ``make compact-<stage>``, which runs the flow of 2.2 with
``compact/settings.mk`` over the settings of 2.2. Every setting below is
inert unless a release sets it, so 1.0 to 2.2 rebuild as released.

.. list-table::
   :header-rows: 1

   * - setting
     - 3.0
     - effect
   * - ``CELL_GROWTH_UM2``
     - 626
     - growth allowance in square microns in place of ``CELL_GROWTH``, with
       the sides rounded up to 10 sites and 2 rows
   * - ``CORE_SIZE``
     - 217.620 145.260
     - the outline fixed at RTL freeze
   * - ``FLOORPLAN_PINS_SPREAD``
     - 1
     - the pins of the 1.0 abstract spread over the new edges
   * - ``CTS_TRUNK_NODE_QUERY``
     - ``north_east u_ref_loader.* u_win_bank2.u_macro``
     - the box of the north-east trunk node, found from the placement
   * - ``CTS_BALANCE_TARGET``
     - ``clk 263.0``
     - the least balancing target at SS
   * - ``CTS_PARK_GATES``
     - ``clk``
     - clock gates moved to their nearest trunk nets before the leaves are
       timed, and each tapped from the nearest net that reaches its
       registers by the target
   * - ``CTS_LEAF_GROUPS``
     - ``clk {u_datapath.u_sad_cost.running* u_datapath.u_sad_cost.best_*}``
     - register groups kept whole on the leaf that holds most of each
   * - ``ECO_RECOVER_AREA_FLOOR``
     - 40
     - the setup slack in ps under which the area recovery takes no cell a
       size down
   * - ``FLOW_SEPARATE_INPUTS``
     - 1
     - every stage's timer takes each input of a gate alone
   * - ``ECO_SIGNOFF_PARASITICS``
     - 1
     - the post-route stages time on parasitics extracted as sign-off
       extracts them
   * - ``HOLD_STAGE_MARGIN``
     - 4.5
     - hold margin at FF of the post-route hold stages, in place of 4.4 ps

The memory row keeps the order, orientations and flush north placement of
1.0, and its four channels are 27.2 um wide. Each pin keeps its edge, layer,
shape and place in the order of its edge, and moves along the edge in
proportion to the span that the rule of 1.0 gives that edge: the edge less
2 um at each corner on the north and south, and on the west and east the
side below the lowest memory that touches it. Placed afresh by the placer,
the pins came out in another order on every edge, so the spread takes their
places in place of the placer. ``scripts/check_pin_order.py`` holds each
layout to the edges, order, layers and shapes of 1.0.

The north-east node's box runs from the east side of the halo of
``u_win_bank2`` to the core's east edge, and from the foot of the memory
row's halos to the core's top. On 2.2's placement this rule finds the same
leaf and six gates as 2.2's box in microns, with 1,179 loader registers.

Every branch is balanced to the larger of the target and the latest branch,
and the tree stage's log names which one set it. On 2.2 the port registers'
routed mean came out 4.4 ps under the target at SS, and at FF it was 0.631
times the SS figure, so a target of 261.3 ps aims at 256.9 ps at SS. The
first pass routed 8.7 ps under that target. On the netlist without the
interlock the gates, still on the clock port's net while the leaves were
timed, let the loader's FIFO gate set the balance 17.8 ps over the target,
so the gates are now parked first. The released layout, balanced to
263.0 ps, routed the port registers at 254.7 ps at SS and 160.5 ps at FF
(record "Release 3.0 clock tree").

Input by input, the flow's timer moved no worst figure of 2.2's routed
layout. On the hand-off parasitics it reads +25.79 ps of setup at SS and
+4.35 ps of hold at FF under the sign-off constraints, against sign-off's
+25.8 and +3.6 ps. Below the worst, 6,339 setup ends and 5,639 hold ends
gain up to 19.5 and 24.5 ps, and none loses. The remaining 0.75 ps of hold
is at another end (``u_quarter_bank0.u_macro/wdata_in[15]``, +4.46 ps in
the flow and +3.6 ps in sign-off), whose required time differs by 0.84 ps
and was not traced.

The router's own extraction reads other capacitance than sign-off's on the
long clock trunk wires and cuts them into other pieces. On the first pass of
3.0 it put the quarter bank's gated write clock 3.8 ps earlier at FF than
sign-off's, and over every hold end of both modes it read up to 8.7 ps more
slack. The post-route stages of 3.0 therefore time each input on parasitics
extracted from its DEF by the hand-off's extraction script, which gives
sign-off's file. On the layout with the status crossing mended the router's
timer reads at most 3.02 ps more hold slack than sign-off's on that file over
27,563 ends, in mode shift. The hold stages keep 4.5 ps, which is that
difference, 1.0 ps for the timing models (within 1.4 ps of the flat timing)
and about 0.5 ps for the change that the margin makes. ``make
compact-hold-margin`` times the final layout on sign-off's extraction in both
timers, because a stage that repaired reports on the router's extraction, and
fails when the margin no longer covers the difference.

RTL freeze of 3.0
^^^^^^^^^^^^^^^^^

The RTL of 3.0 is frozen at the loader patch of commit 536a291
(``compact/rtl/01_segment_loader.patch``), with the outline above: a core of
217.620 x 145.260 um and a die of 221.940 x 149.580 um (33,198 um2). On the
workload it gives ``full_candidate_cycles`` 320 and ``cu_cycles`` 20,136,
which the limits of ``ame_compact`` are to hold exactly from now on. As for
1.0, a later change of the 3.0 RTL needs a reason from a report, a review
finding or a failing test, given in its commit message.

The trial synthesis (record "Release 3.0 trial synthesis") gave 42,524 cells
and 9,083 flops flat, against 47,699 and 10,029 for 2.2. The loader's planned size
is corrected to the measured 6,807 cells and 1,656 flops. The estimate of
about 3,500 cells and 1,500 flops left out the FIFO's four-way input selects
(about 1,800 cells) and the inverter that each of the kit's flops needs behind
its inverted output (about 1,270 cells). Standard-cell area
fell by 483 um2, against the 750 um2 estimated, so the die is 2.8% smaller
than 2.2's where about 5% was estimated.

One change followed freeze. The second patch
(``compact/rtl/02_no_interlock.patch``) removes the loader's interlock, which
no input sequence reaches (review row 62, section "Read-modify-write"). The
limits of ``ame_compact`` now hold the outline as a goal and
``bench_cu_cycles`` at exactly 20,136, which the release keeps. The release
is recorded in the record "Release 3.0".

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README. From then on
a change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, written in its commit message, and coverage is part of every
CI run.
