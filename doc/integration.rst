Awka-AME integration notes
==========================

Awka-AME (``ame_top``) is the affine motion estimator of one encoder core. It
is a flat ASAP7 macro of 225.18 x 151.74 um with nine SRAMs, clocked by
``clk`` at 943 ps and ``reg_clk`` at 5 ns, and it takes its supply on M9 pins
that cover the block. What it does at its ports and registers is in the
interface specification, and the search, clocking and floorplan are in the
specification.

Releases
--------

Every release of the block is built from this repository. Release 1.0 is the
layout that ``make gds`` builds in ``build/ame`` from the RTL in ``rtl/``.
Release 1.1 is a metal-only ECO of that layout, which ``make eco-all`` builds
in ``build/eco``. It adds bit 14 of ``SEARCH``, ``early_exit_off``. With the bit at 1 no
candidate is abandoned before its last row, so that a CU's time from its first
window beat to its cost beat depends only on its shape and the configuration
while no stream stalls and no candidate is skipped at the window edge. ``ID``
reads 0x414D4502 in place of 0x414D4501. Both are described in the interface
specification.

Release 2.0 is the function of 1.1 hardened again for ``clk`` at 833 ps
(1.2 GHz), which ``make grade-gds`` builds in ``build/ame_1200`` from the 1.1
source. It is a new layout with new cells, but it drops into the place of 1.x:
the outline, pins, pin order and pin layers, ``reg_clk``, the eight scan
chains and the supply pins are those of 1.0, and every port, register and
result behaves as in 1.1, in the same number of ``clk`` cycles. Section
"Release 2.0" below gives what you see differ.

Release 2.1 is release 2.0 with its memory and register clocks gated and a
new clock tree, which ``make lp21-all`` rebuilds in ``build/ame_1200_lp_2_1``.
It draws less power and clocks the port registers again near the trunk
latency of 1.x. At the ports it behaves exactly as 2.0. Section "Release
2.1" gives what you see differ.

Release 2.2 is release 2.1 with a new clock tree in the block's north-east
corner and new views, which ``make lp-all`` builds in ``build/ame_1200_lp``.
It clocks the port registers within 5 ps of 1.x at both corners, and its
timing models, now of modes ``func`` and ``shift``, agree with the flat
timing within 1.2 ps at every port. Section "Release 2.2" gives what you see
differ.

Release 3.0 is release 2.2 with a CU loader that builds the CU pyramid in the
CU buffer itself, laid out in an outline 2.8% smaller, which ``make
compact-all`` builds in ``build/ame_compact``. Its abstract is new and its
current-CU stream slower. Section "Release 3.0" gives what you see differ.

The ECO changes only metal and via layers from M1 to M5, on spare cells that
1.0 already holds, so the two releases have the same cells in the same places,
the same pins and the same abstract. With ``early_exit_off`` at 0, 1.1 behaves
in mode ``func`` exactly as 1.0 at every port apart from ``ID``. Software
written for 1.0 must write bit 14 of ``SEARCH`` as 0, as every bit that the
interface does not list.

What changes for you:

- The scan chains of 1.1 are longer, chain 0 by one stage and chain 7 by
  two (section "Test").
- The 1.1 timing models differ from those of 1.0 by more than 1 ps only on
  the register port, as in the table below. The clock arrivals in the block
  SDCs move by 0.4 ps at most.
- ``views/ame_top.lef`` and ``views/1.1/ame_top.lef`` are byte-equal.

Largest change of a timing table from 1.0 to 1.1, by port, from
``eco/compare_liberty.py`` on the committed views:

==================================  ==========  =========================
port                                SS (ps)     FF (ps)
==================================  ==========  =========================
``reg_wdata[14]``, setup            +59.7       +31.5
``reg_req``, ``reg_we``, setup      +58.9       +26.2
``reg_addr[7:4]``, setup            +52.1       +24.8
``reg_addr[3:0]``, setup            +36.3       +18.4
``reg_clk``, minimum period         +42.7       +21.0
``reg_wdata[0]``, hold              +2.2        under 1
``reg_wdata[15]``, ``[5]``          under 1.8   under 1
every other pin                     under 1     under 1
==================================  ==========  =========================

The register port keeps its budget of 2.25 ns at each end, which the 1.1
layout meets with 1.86 ns of setup slack at SS at the worst register port
(``reg_addr[0]``, 1.87 ns in 1.0).

Release 2.0
-----------

Release 2.0 runs ``clk`` at 833 ps (1.2 GHz) with the same uncertainties, and
takes the place of 1.x unchanged. Its abstract ``views/2.0/ame_top.lef`` is
byte-equal to ``views/ame_top.lef``: the same outline, pins, pin order, pin
layers, supply pins and obstructions, the scan pins included. ``reg_clk``, the
register port, the port budgets in picoseconds (section "Port timing"), the
resets, the register map, ``ID`` (0x414D4502) and every result and counter
are those of 1.1, and a CU takes the same number of ``clk`` cycles. ``make
grade-all`` builds the layout in ``build/ame_1200`` and its views into
``build/ame_1200/handoff``, and ``make grade-handoff-views`` copies the LEF,
Liberty and block SDCs into ``views/2.0``.

What you see differ:

- Every cell and wire is new, so the timing models, block SDCs, GDS, netlist
  and SPEF are new, and so are the scan chains. They keep the 1.1 lengths
  (seven of 1,326 stages on ``clk`` and one of 743 on ``reg_clk``) but hold
  other flops in another order, so test patterns must be generated again from
  the 2.0 netlist and chain record (``build/ame_1200/chains.txt``).
- The clock arrives later at the port registers, because the grade's tree is
  balanced to a later branch. Time the core again with the 2.0 views, or
  keep the neighbours' port registers on a trunk that follows the block's
  arrival.

======  ===========  ======================  ======================  ========================
corner  clock        2.0 mean (ps)           1.x mean (ps)           mean, undriven, 2.0, 1.x
======  ===========  ======================  ======================  ========================
SS      ``clk``      288.1 (267.4 / 308.8)   256.9 (237.7 / 276.1)   280.2, 248.9
SS      ``reg_clk``  163.8 (147.5 / 176.7)   144.7 (131.5 / 157.8)   135.1, 120.9
FF      ``clk``      181.0 (167.9 / 194.1)   160.7 (149.2 / 172.1)   177.1, 156.7
FF      ``reg_clk``  90.7 (81.5 / 96.3)      80.6 (74.0 / 87.2)      78.6, 70.2
======  ===========  ======================  ======================  ========================

The figures in brackets are the early and late arrival.

Power rises with the clock: the whole sign-off run gave 99.2 mW at TT for the
testbench's workload at 833 ps, 75.3 mW of it in the SRAMs with their
estimates scaled to 1.2 GHz (5.66, 3.40 and 1.70 mW for each 256x128,
256x64 and 64x64 macro), against 87.3 and 66.7 mW in 1.x. The static IR drop
was 0.38% (2.7 mV) against 0.34%.

The 2.0 timing models read less slack than the flat timing at two ports: the
hold of ``reg_addr[0]`` by 10.3 ps at SS and 7.3 ps at FF, and the setup of
``res_ready`` by 5.3 ps at SS. The block SDCs refer the budgets to the port
register nearest the mean arrival at the port registers, while sign-off
refers them to the register nearest the mean of all registers of the clock,
and in 2.0 these lie further apart than in 1.x. The models therefore err on
the safe side there, and every other port lies within 5 ps.

Release 2.1
-----------

Release 2.1 is release 2.0 with gated memory and register clocks and a new
clock tree, built by ``make lp21-all`` into ``build/ame_1200_lp_2_1`` from the
1.1 source with the patches in ``lp/rtl``. ``make lp-handoff-views`` copies its
LEF, Liberty and block SDCs into ``views/2.1``. Its abstract is byte-equal to
``views/ame_top.lef``. It takes the place of 1.x and 2.0 unchanged: the
outline, pins, pin order and pin layers, ``clk`` at 833 ps and ``reg_clk``,
the uncertainties, the supplies, the register map, ``ID`` (0x414D4502), every
result and counter and the number of ``clk`` cycles of every CU are those of
2.0.

What you see differ from 2.0:

- Power. Each macro clock pin is clocked only in the cycles in which the
  macro is read or written, and the CU loader's stores and the loaders' line
  stores only when they load. The table gives the project's own power run
  of each layout at TT on the workload at 833 ps.
- The clock arrival at the port registers is back near that of 1.x (table
  below), so a core that keeps its 1.x trunk sees the ports as it saw them
  in 1.x, within the figures given.
- Every cell and wire is new, so the timing models, block SDCs, GDS, netlist,
  SPEF and scan chains are new. The chains keep the lengths of 1.1 and 2.0
  (seven of 1,326 stages on ``clk`` and one of 743 on ``reg_clk``) in another
  order, so test patterns must be generated again from the 2.1 netlist and
  chain record (``build/ame_1200_lp_2_1/chains.txt``).

====================================  ===========  ===========
group, TT, workload at 833 ps         2.0 (mW)     2.1 (mW)
====================================  ===========  ===========
macros, kit model (estimate)          36.7         10.4
macros, fixed estimates               38.5         38.5
clock network                         6.7          4.8
registers                             13.0         8.6
combinational                         4.0          4.1
total, the project's power run        99.0         66.4
total, sign-off                       99.2         66.5
====================================  ===========  ===========

Leakage is 1.3 mW of each total, 1.2 mW of it in the macros. The macro
clock pins toggle in the share of cycles in which the workload reads or
writes their macro: 59.9% for full-window banks 0 and 1, 55.5% for banks 2
and 3, 13.6% for the half banks, 14.3% for the CU buffer, and 5.95% and
0.56% for the read and write clocks of the register files. Each register
file's read clock and write clock are gated apart.

The macro figures are estimates. The kit's SRAM model is typical only, and
it charges each clock-pin edge the same energy whatever the chip enable, so
in 2.0 every macro clock pin drew its full 3.23 mW. A compiled SRAM draws
less with its chip enable low, so on silicon the saving of the macro gates
is smaller than the table shows, although the gate still removes the
macro's clock pin and its wire from the switching. The fixed estimates of
38.5 mW are sign-off's, which takes every macro as accessed in every cycle.

======  ===========  ======================  ======================  ======================
corner  clock        2.1 mean (ps)           1.x mean (ps)           2.0 mean (ps)
======  ===========  ======================  ======================  ======================
SS      ``clk``      255.9 (237.8 / 274.1)   256.9 (237.7 / 276.1)   288.1 (267.4 / 308.8)
SS      ``reg_clk``  164.9 (154.9 / 181.1)   144.7 (131.5 / 157.8)   163.8 (147.5 / 176.7)
FF      ``clk``      167.9 (155.8 / 180.0)   160.7 (149.2 / 172.1)   181.0 (167.9 / 194.1)
FF      ``reg_clk``  96.6 (89.3 / 103.9)     80.6 (74.0 / 87.2)      90.7 (81.5 / 96.3)
======  ===========  ======================  ======================  ======================

The figures in brackets are the early and late arrival at the reference
register of the budgets. The target of 2.1 was the 1.x arrival within 5 ps
at both corners: ``clk`` meets it at SS and misses it by 2.2 ps at FF, so a
core that keeps its 1.x trunk sees the block's ``clk`` port registers 7.2 ps
later at FF than in 1.x, against 20.3 ps in 2.0.

The 2.1 timing models agree with the flat timing within 1.1 ps at every
port of the streams. At the register port they read less slack than the
flat timing at the hold of ``reg_addr[0]`` and ``reg_addr[1]``, by 7.9 ps at
SS and 5.1 ps at FF, so they err on the safe side there, by more than the
5 ps that 2.1 aims at. The flat timing and the block SDC refer that hold to
the same register, so the difference lies in the model's own clock latency
to the capturing registers. The block SDCs take at each corner the reference
register that sign-off's procedure gives with that corner alone. Sign-off's
own run on this layout took the same register for ``reg_clk`` at SS
(``u_regs.live_rates[254]``) and another one near the mean for ``clk`` at SS
and for both clocks at FF. Release 2.2 found the cause of both items
(section "Release 2.2").

Release 2.2
-----------

Release 2.2 is release 2.1 with a trunk node of its own for the block's
north-east corner in the clock tree, and views timed as sign-off times. It is
built by ``make lp-all`` into ``build/ame_1200_lp`` from the same source and
patches as 2.1, and ``make lp-handoff-views`` copies its views into
``views/2.2``. Its abstract is byte-equal to that of 1.0 and 2.1, and at its
ports, registers and results it behaves exactly as 2.1, in the same number of
cycles.

What you see differ from 2.1:

- The mean ``clk`` arrival at the port registers is within 5 ps of 1.x at
  SS and FF (table below).
- The timing models and block SDCs come in modes ``func`` and ``shift``
  (``ame_top_ss_shift.lib``, ``ame_top_ff_shift.lib``,
  ``ame_top_ss_shift.sdc`` and ``ame_top_ff_shift.sdc``), so that you can
  time the core's scan shift with the block's models.
- Every port of the models of both modes lies within 1.2 ps of the flat
  timing, against 7.9 ps at ``reg_addr`` in 2.1.
- Cells, wires, GDS, netlist, SPEF and chain order are new. The chains keep
  their lengths (chain record ``build/ame_1200_lp/chains.txt``).

======  ===========  ======================  ======================  ======================
corner  clock        2.2 mean (ps)           1.x mean (ps)           2.1 mean (ps)
======  ===========  ======================  ======================  ======================
SS      ``clk``      259.9 (241.4 / 278.5)   256.9 (237.7 / 276.1)   255.9 (237.8 / 274.1)
SS      ``reg_clk``  165.5 (155.1 / 181.2)   144.7 (131.5 / 157.8)   164.9 (154.9 / 181.1)
FF      ``clk``      164.1 (152.9 / 175.3)   160.7 (149.2 / 172.1)   167.9 (155.8 / 180.0)
FF      ``reg_clk``  97.0 (90.0 / 104.1)     80.6 (74.0 / 87.2)      96.6 (89.3 / 103.9)
======  ===========  ======================  ======================  ======================

A core that keeps its 1.x trunk sees the block's ``clk`` port registers
3.0 ps later at SS and 3.4 ps later at FF than in 1.x. The ``reg_clk``
registers stay about 21 ps (SS) and 16 ps (FF) later than in 1.x, as in 2.0
and 2.1; no target was set for them.

The models of 2.2 and the flat reports that they are held to time each input
of a gate alone, as sign-off's timer does. Sign-off's run can still name
another reference register of the port budgets than the block SDCs do: where
it does, 7 to 27 registers lie within 0.01 ps of the mean, so the choice is
a tie worth at most 0.3 ps of budget.

Release 3.0
-----------

Release 3.0 is 2.2 with a smaller CU loader, which builds the CU pyramid in
the CU buffer itself, in a smaller outline. ``make compact-all`` builds it
into ``build/ame_compact``, and ``make compact-handoff-views`` copies its
views into ``views/3.0``. At its ports it is 2.2: the pins keep the edges,
order, layers and shapes of 1.0, ``clk`` runs at 833 ps, and the register
map, ``ID``, result beats, counters and candidate cycles are unchanged.

What you see differ from 2.2:

- The abstract is new. The die is 221.940 x 149.580 um (33,198 um2) in
  place of 225.180 x 151.740 um. Each pin keeps its edge and its place in
  the order of that edge and moves along the edge in proportion to its span
  (specification, section "Release 3.0", "Layout"). Every pin stays on M4
  (west and east) or M5 (north and south) with the shape of 1.0, and the
  supply pins stay on M9.
- The current-CU stream is slower. ``cu_ready`` falls whenever the loader's
  segment FIFO could not take every segment of the beats that it has
  accepted and of one more beat, so over a 32x32 CU the stream runs at
  about one beat in 4.6 cycles, where 2.2 took about one a cycle.
  ``cu_ready`` also stays low from a CU's last beat until that CU is
  complete, and while both halves of the CU buffer hold a complete CU, as
  in 2.2. Keep ``cu_valid`` and ``cu_data`` until a beat is taken, as the
  interface specification requires.
- A CU is complete, and the next header taken, at most 739 cycles after its
  header for 32x32, 373 for 32x16 and 16x32 and 189 for 16x16, with the
  SAD stage reading one cycle in five throughout and the next beat always
  offered; without SAD reads it takes 592, 299 and 152 cycles. The search
  never waits for its CU, because a window takes at least 2,048 cycles.
- The workload's ``cu_cycles`` falls from 20,207 to 20,136, because the
  second CU's header is taken 428 cycles later. Every CU's time from its
  window's first beat to its cost beat is that of 2.2.
- The chains have new lengths: chains 0 to 6 hold 1,190 flops each and
  chain 7 holds 744.
- Status and counters keep their age bound through a core reset, and a read
  in the first four ``reg_clk`` cycles after a register reset returns 0 in
  ``STATUS`` and in every counter (interface specification, section
  "Register port"). In 2.2 they return values from before either reset for
  a while.
- The mean ``clk`` arrival at the port registers is within 0.8 ps of 1.x at
  SS and FF. The ``reg_clk`` registers come 33 ps (SS) and 28 ps (FF) later
  than in 1.x, 13 and 12 ps later than in 2.2. No target is set for them,
  and the register port's budgets of 2.25 ns leave more than 1.8 ns of
  slack.

======  ===========  ======================  ======================  ======================
corner  clock        3.0 mean (ps)           1.x mean (ps)           2.2 mean (ps)
======  ===========  ======================  ======================  ======================
SS      ``clk``      257.7 (238.5 / 276.9)   256.9 (237.7 / 276.1)   259.9 (241.4 / 278.5)
SS      ``reg_clk``  178.1 (163.4 / 192.4)   144.7 (131.5 / 157.8)   165.5 (155.1 / 181.2)
FF      ``clk``      161.4 (150.4 / 172.3)   160.7 (149.2 / 172.1)   164.1 (152.9 / 175.3)
FF      ``reg_clk``  108.6 (100.4 / 116.7)   80.6 (74.0 / 87.2)      97.0 (90.0 / 104.1)
======  ===========  ======================  ======================  ======================

The timing models and block SDCs come in modes ``func`` and ``shift`` at SS
and FF, as in 2.2, each written in a session with one corner loaded and from
constraints without the driving cell of the clock port. ``make
compact-model-check`` times every port through the views and flat through
the routed netlist with the hand-off SPEF, and holds each to within 5 ps. The
views of 3.0 lie within 1.4 ps of the flat timing at every port in both
modes. The widest is ``reg_addr[5]`` setup at FF. Sign-off's rebuilt check
holds the committed views equal to a rebuild.

The cells, wires, GDS, netlist, SPEF and chain order are new. The block takes
66.5 mW at TT on the workload by sign-off's power run, against 66.6 mW for
2.2.

Views
-----

``make handoff`` builds the views from the routed layout in ``build/ame``
(``route.odb``, ``final.def``, ``final.v`` and ``final.gds``) into
``$(AME_BUILD)/handoff``, which is ``build/ame/handoff``. Then
``make handoff-views`` copies the LEF, the Liberty files and the block SDCs
into ``views/``, which is committed, and sign-off checks that the committed
copies match a rebuild. The GDS, netlist and SPEF are not committed, so you
build them with ``make handoff``. For release 1.1, ``make eco-handoff``
builds the same views from ``build/eco`` into ``build/eco/handoff``, and
``make eco-handoff-views`` copies them into ``views/1.1/``. Release 3.0 has
``make compact-handoff`` into ``build/ame_compact/handoff`` and ``make
compact-handoff-views`` into ``views/3.0/``, with the views of both modes.

======================================  =====
file                                    content
======================================  =====
``ame_top.gds``                         layout, with the SRAMs as empty cells because the kit has no layout for them
``ame_top.lef``                         abstract with the pins as placed
``ame_top.v``                           routed netlist with the scan chains
``ame_top.spef``                        parasitics of the routed layout, extracted as sign-off extracts them
``ame_top_ss.lib``, ``ame_top_ff.lib``  timing models at SS and FF, functional mode
``ame_top_ss.sdc``, ``ame_top_ff.sdc``  block constraints at SS and FF, functional mode
``ame_top_*_shift.lib``, ``.sdc``       the same in mode ``shift``, from release 2.2
``model_check_shift.txt``               the shift models against the flat timing, from release 2.2
``reports/*.rpt``                       timing at SS and FF in modes ``func`` and ``shift``
``model_check.txt``                     the timing models against the flat timing, port by port
``arrival_*.txt``                       clock arrival at the port registers
======================================  =====

What the models of 1.0 to 2.1 misstate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where several inputs of one gate carry the same signal, the router's timer
can take them as switching together, which makes the gate faster on early
paths and slower on late ones. Sign-off times each input alone. The flat
reports of 1.0 to 2.1 were timed the first way, and the model writer took
such gates faster still on early paths. In 2.1 the decoder of ``reg_addr``
holds two of them, an OA331 whose A1 and B1 both take the inverted
``reg_addr[1]`` and an OA332 whose A1, B1 and C1 share one net. A falling
``reg_addr[0]`` or ``reg_addr[1]`` therefore reached ``u_regs.reg_rdata[1]``
5.2 and 5.7 ps sooner in the flat report than at sign-off, and a further
7.7 ps sooner in the model, which is the 7.9 ps hold gap of 2.1 at SS. The
clock latency of the capturing register, the reference register and the
minimum input delay of the block SDC were the same in the model and in the
flat timing.

From 2.2 the models, the block SDCs and the flat reports that check them
time each input alone, as sign-off does. On the 2.1 layout no port of the
flat timing taken this way reads more than 0.34 ps above the slack that
sign-off's run gives it at SS or FF, while the 2.1 reports read up to 9.2 ps
less than sign-off (``reg_wdata[13]`` hold at SS). Release 2.2 also hands
off models and block constraints of mode ``shift``
(``ame_top_ss_shift.lib``, ``ame_top_ff_shift.lib``, ``ame_top_ss_shift.sdc``
and ``ame_top_ff_shift.sdc``), held to the flat timing of that mode in
``model_check_shift.txt``. Load the model and the constraints of the mode
that you time. On the 2.1 layout both modes agree with the flat timing
within 1.1 ps at every port that the check holds.

The table gives, for each older release, the largest difference at each
class of port between the slack through its released models and the flat
timing of its own layout timed as sign-off times it. A negative figure is
less slack through the model. An output is taken less the clock path that
its worst path shares with the reference register, which no model can
credit. Every difference is on the safe side except the hold of
``res_ready`` (up to +3.4 ps, in 2.0) and of ``cu_valid`` in 2.1 (+1.1 ps).

=======  ======  =====================  =====================  =========================  =========================
release  corner  streams, setup (ps)    streams, hold (ps)     register port, setup (ps)  register port, hold (ps)
=======  ======  =====================  =====================  =========================  =========================
1.0      SS      -0.98 ``res_ready``    +0.76 ``res_ready``    -8.54 ``reg_wdata[4]``     -13.71 ``reg_we``
1.0      FF      -1.17 ``res_ready``    +0.93 ``res_ready``    -4.29 ``reg_addr[3]``      -8.29 ``reg_we``
1.1      SS      -0.98 ``res_ready``    +0.77 ``res_ready``    -8.89 ``reg_addr[3]``      -13.71 ``reg_we``
1.1      FF      -1.17 ``res_ready``    +0.92 ``res_ready``    -9.02 ``reg_addr[1]``      -8.29 ``reg_we``
2.0      SS      -5.43 ``res_ready``    +3.39 ``res_ready``    -7.89 ``reg_we``           -15.75 ``reg_addr[0]``
2.0      FF      -4.90 ``res_ready``    +3.18 ``res_ready``    -4.97 ``reg_addr[0]``      -9.98 ``reg_addr[0]``
2.1      SS      -8.35 ``res_ready``    -4.73 ``res_ready``    -8.93 ``reg_addr[2]``      -10.97 ``reg_addr[1]``
2.1      FF      -4.87 ``res_ready``    -2.38 ``res_ready``    -5.20 ``reg_addr[2]``      -8.82 ``reg_addr[1]``
=======  ======  =====================  =====================  =========================  =========================

The figures come from the flat timing of each release's routed netlist and
extracted wires under the rules of 2.2, compared port by port by
``scripts/compare_port_timing.py`` with the ``ports_view_*.txt`` files of
that release's hand-off build. Against the flat reports that were handed off
with them, the same models read within 1.6 ps in 1.0 and 1.1, 10.3 ps in 2.0
and 7.9 ps in 2.1. At the streams' ports of 1.x the two flat timings differ
by 0.3 ps at most, so there the figures are close to those of the 1.x model
check.

The block SDCs take the reference register that sign-off's procedure gives
with the router's timer, and sign-off's run takes the one that it gives with
its own. Both are the register nearest the mean. Where the two differ (``clk``
at SS and FF, ``reg_clk`` at FF), 7 to 27 registers lie within 0.01 ps of the
mean, and the two timers' means differ by 0.01 to 0.09 ps, so each picks
another register of the near tie. Sign-off's timer on the hand-off's own
extracted wires picks sign-off's registers, so the extraction is not the
cause. The early and late arrival of the two registers differ by at most
0.3 ps, which shifts every budget of that clock by as much.

Pins and routing over the block
-------------------------------

Each signal pin is a 0.024 x 0.084 um shape on the die edge. The positions
below are those of the abstract from the hand-off build of the routed layout
(``views/ame_top.lef``), measured from the south-west corner. The scan pins
stood at the chain ends of 1.0, and release 2.0 keeps them there, so they are
the same in every release.

======  =====  =====  ==================  =====
edge    layer  count  position (um)       pins
======  =====  =====  ==================  =====
north   M5     130    x 2.02 to 145.54    ``ref_valid``, ``ref_ready``, ``ref_data[127:0]``
west    M4     130    y 2.21 to 63.26     ``cu_valid``, ``cu_ready``, ``cu_data[127:0]``
east    M4     66     y 35.04 to 62.21    ``res_valid``, ``res_ready``, ``res_data[63:0]``
south   M5     97     x 2.02 to 183.36    ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, the register port, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
area    M9     166    x 2.36 to 223.21    ``VDD`` and ``VSS``, straps 0.8 um wide from y 2.15 to 149.59, alternating every 1.35 um
======  =====  =====  ==================  =====

The specification sets no halo around the block. Its cells and supply metal
stay about 2.1 um inside the die edge (the margin around the core), and only
the signal pins and their wires reach the edge, so you need only the room
that your placer and router take to reach the pins on M4 and M5.

The abstract blocks M1 to M7 over the whole die. On M8 it blocks only the
straps, which run east to west at the pitch of the M9 pins, and on M9 it holds
only the supply pins. The gaps left open on M8 and M9 are 0.55 um wide, while
the kit asks 0.5 um between a wire over 0.5 um wide and a neighbour that runs
beside it for more than 1.8 um. Apart from the strips along the edges that the
straps leave free, no signal of yours can therefore cross the block, and M9
over it carries only your supply connection.

Port timing
-----------

Each budget counts from the mean clock arrival at the port registers, as the
specification's targets give it. An input delay is the time that your
side takes from that edge to the pin, and an output delay the time that it
needs from the pin to its register before the next edge. The minimum of 0
means that an input holds until the edge's mean arrival and that an output
does not change before it. Inputs are timed with a BUFx4_ASAP7_75t_L driver
and outputs with 4 fF. In mode ``shift`` all ports have 5 ns each way.

=================  ===========  ==========  ===========  =====
interface          clock        input (ps)  output (ps)  ports, inputs then outputs
=================  ===========  ==========  ===========  =====
reference stream   ``clk``      470 / 0     470 / 0      ``ref_valid``, ``ref_data``, then ``ref_ready``
current CU         ``clk``      380 / 0     380 / 0      ``cu_valid``, ``cu_data``, then ``cu_ready``
results            ``clk``      380 / 0     380 / 0      ``res_ready``, then ``res_valid``, ``res_data``
register port      ``reg_clk``  2250 / 0    2250 / 0     ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, then ``reg_ack``, ``reg_rdata``
=================  ===========  ==========  ===========  =====

The block SDCs stand alone and carry these budgets as numbers, counted from
the clock port and referred to the port register nearest the mean arrival. An
input's maximum delay is its budget plus that register's late arrival, and its
minimum the early arrival. An output's maximum is its budget less the early
arrival, and its minimum the late arrival, negated. The figures below are from
the hand-off build of the routed layout. The mean and the early and late
arrival count through the BUFx4 driver on the clock port, as the block was
closed. The last column counts from an undriven clock pin, as at the top, and
is the latency that the timing models hold.

======  ===========  =========  =================  ===================
corner  clock        mean (ps)  early / late (ps)  mean, undriven (ps)
======  ===========  =========  =================  ===================
SS      ``clk``      256.9      237.7 / 276.1      248.9
SS      ``reg_clk``  144.7      131.5 / 157.8      120.9
FF      ``clk``      160.7      149.2 / 172.1      156.7
FF      ``reg_clk``  80.6       74.0 / 87.2        70.2
======  ===========  =========  =================  ===================

The pre-analysis and mode-decision neighbours close their port registers
against the same latency. Your clock tree must therefore reach their port
registers when it reaches the block's, which is the arrival at the ``clk``
pin plus the undriven mean. In the whole sign-off run the registers on port
paths lay within 8.7 ps of the mean.

The timing models were checked against the flat timing. Each was placed alone
in a top under its block SDC, and the slack of each port was compared with the
flat slack to a limit of 5 ps. The largest differences, model minus flat, in
``model_check.txt`` of the hand-off build are:

======  =====================  =====================
corner  setup (ps)             hold (ps)
======  =====================  =====================
SS      -1.22 (``reg_ack``)    +0.77 (``res_ready``)
FF      -1.57 (``reg_rdata``)  +0.97 (``res_ready``)
======  =====================  =====================

The delay arcs of the models carry no derate, while their check arcs hold
those of the block. When you time the block through its models, keep the block
SDC's 5% early and late derates on cell and net delays, as the check did. A
model cannot credit the clock path that an output shares with the reference
register (up to 29.8 ps at SS), so it reads that much less output slack. The
resets were left out, because their bound ignores clock latency, which a model
cannot follow.

Clocks and resets
-----------------

===========  ======================  =================  ================  ===============
clock        period                  setup uncertainty  hold uncertainty  pin, south edge
===========  ======================  =================  ================  ===============
``clk``      943 ps, 833 ps in 2.0   28 ps              8 ps              x 112.56 um
``reg_clk``  5 ns                    150 ps             8 ps              x 62.21 um
===========  ======================  =================  ================  ===============

The two clocks are asynchronous, and neither is divided or multiplexed. Each
reset is active low and sampled by a two-flop synchroniser of its clock, for
assertion and release. The domain's handshake outputs fall at the second edge
that samples the reset low and its flops reset at the third, so the clock
must run during reset, and a reset pulse must last at least three cycles of
its clock. No port accepts a transfer while its domain is in reset.

A core reset (``rst_n``) alone empties the pipeline, drops the window and
both CUs held and any result not yet sent, clears the counters and the
configuration snapshot, and leaves the registers alone. The core then requests
the committed configuration and starts no search until it has loaded it. The
loaders drop beats until the next framing mark, so your sources must restart
at a CU boundary.

A register reset (``reg_rst_n``) alone restores the register defaults and
commits them. The core keeps its snapshot, finishes its CU and takes the
defaults between CUs. A transfer that the core has already taken completes its
handshake. One that a search still holds back is withdrawn, and the core keeps
its snapshot until the defaults arrive. A read in the first cycle after the
reset returns the default.

At power-up, assert both resets with both clocks running and hold each for at
least three cycles of its clock. They may be released in either order,
because the core starts no search until it holds a configuration, and the
register side sends the defaults once it leaves reset.

On the register port you raise ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable. The block raises ``reg_ack`` for one cycle of
``reg_clk``, no earlier than the cycle after it sees the request, with
``reg_rdata`` valid in that cycle. The interface specification, section
"Register port", gives the registers and the configuration commit.

Power
-----

Connect your grid to the ``VDD`` and ``VSS`` pins on M9, since the M8 straps
are not pins. Inside the block the grid is built as below, and each SRAM has
M5 to M7 straps of its own over its M4 supply pins.

==========  ==============================  ===================  ====================
layer       use                             width (um)           pitch, each net (um)
==========  ==============================  ===================  ====================
M1          rails on every row, also on M2  0.018                row
M5, M6, M7  straps                          0.12, 0.288, 0.544   1.35, 2.7, 5.4
M8, M9      straps, on M9 the pins          0.8                  2.7
==========  ==============================  ===================  ====================

The whole sign-off run gave these figures at TT for the testbench's workload:

===================================  ===================
figure                               value
===================================  ===================
static IR drop, worst rail           0.34% (2.4 mV), limit 2% per rail
power                                87.3 mW
of which in the nine SRAMs           66.7 mW
===================================  ===================

The SRAMs have typical-only views and no characterised power. Sign-off adds
an estimate of 5, 3 and 1.5 mW for each 256x128, 256x64 and 64x64 macro to
what their views give, so the SRAM power and the IR drop are estimates. The
drop is counted from the M9 pins, and the drop of your grid up to them adds to
it.

Test
----

The block is full scan with eight chains, from ``scan_in[i]`` to
``scan_out[i]``, whose lengths the chain record of the routed layout gives
(``build/ame/chains.txt`` for 1.0, ``build/eco/scan_chains.txt`` for
1.1). Release 1.1 adds the snapshot bit of ``early_exit_off`` to chain 0 and
its register-side bit and committed copy to chain 7, each as a stage that
inverts like every other.

======  ===========  ==============  ==============
chain   clock        stages in 1.0   stages in 1.1
======  ===========  ==============  ==============
0       ``clk``      1,325           1,326
1 to 6  ``clk``      1,326           1,326
7       ``reg_clk``  741             743
======  ===========  ==============  ==============

Each record is traced from each scan input through the routed netlist. The
chains of 2.0 (``build/ame_1200/chains.txt``) have the lengths of 1.1 but
hold other flops in another order, so generate the patterns of each release
from its own netlist and record.

``scan_mode`` at 1 bypasses both reset synchronisers, so that each reset acts
directly on its flops, and opens ``scan_out``. ``scan_en`` at 1 makes every
scan flop load its scan input and opens the clock gates through their test
enable. To shift, hold both at 1 and both resets released (high), and run
both clocks at 10 ns (100 MHz). The scan flops have only an inverted output,
so chains of odd length deliver the pattern inverted: chains 0 and 7 in
1.0, and chain 7 alone in 1.1. In function,
tie ``scan_en`` and ``scan_mode`` to 0, and ``scan_out`` is then 0. The block
SDC also holds ``scan_in`` at 0 in function.

The project's scan check shifts a pattern through each chain of the routed
netlist without delays, and sign-off times mode ``shift`` at SS and FF.
Capture cycles and fault coverage are not checked.

Spare cells
-----------

Groups of spare cells are placed after legalisation, before the clock tree,
so that a late fix can be made in the metal layers alone. Each group holds
three INVx1, two BUFx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1 and
one DFFHQNx1, all LVT, with a TIELOx1 that holds their inputs low, and their
outputs are left open. The specification, section "Spare cells", gives 76
groups (45 on a 25 um grid and 31 on the datapath) of 988 cells and 95 um2,
with a group within 27 um of any placed cell.

A spare is named ``spare_<group>_<kind><n>`` (for example ``spare_17_nand1``)
and its tie net ``spare_<group>_tie``. The gates, tie cells and tie nets are
dont_touch, and the spare flops are not. To use spares on the routed
database:

1. Take the group nearest the logic to be changed, by its name.
2. Clear dont_touch on each spare that you use and on its tie net.
3. Move the inputs that you need from the tie net to the functional nets, and
   connect the output. A flop's clock goes to a leaf of the tree that clocks
   the register it extends, behind the same clock gate. Build its scan
   multiplexer from the spare gates so that the stage inverts, and link it
   into a chain of its own clock, or it has no scan path.
4. Route only the changed nets, with no cell moved, so that the base layers
   stay as they were.

Open items
----------

The whole sign-off run of the layout gave SIGNOFF PASS, so
``signoff/pending``, which would list any open sign-off item with its figure,
is absent. The README lists what else is open. For integration these matter:

- The SRAM timing, power and IR figures rest on typical-only views and on the
  power estimates above.
- The timing models cover mode ``func``. Mode ``shift`` is given by the
  timing reports alone.
- The abstract carries no antenna figures. The kit's LEF states no antenna
  rules, so none were checked inside the block either.
