Hand-off views against the layout
=================================

``make handoff`` builds the integrator's views from the final layout into
``build/ame/handoff``: the GDS, the LEF abstract, the netlist, the SPEF, the
Liberty models at SS and FF, a block SDC for each corner and the timing
reports of both modes. This record covers the views of the layout of commit
b7b0a31 and how they were checked.

Parasitics
----------

The first views were timed on the flow's own SPEF, which the router extracts.
On the layout of commit 223c41e that SPEF gave 34.7 ps of setup slack at SS,
where sign-off's gave 40.8 ps. The two extractors differ with the same rules,
so the hand-off SPEF is now extracted from ``final.def`` by OpenROAD, as
sign-off extracts it, and came out equal to sign-off's SPEF apart from its
header. The hand-off reports then read the slacks of the whole sign-off run
within 0.5 ps on that layout.

The models against the flat timing
----------------------------------

Each model is written in a session with only its corner loaded, from
``constraints/ame_model.sdc``, which is the functional constraints without
the driving cell on the clock ports. ``tests/cases/model_top.v`` instantiates
the block as its model, and the top is timed under the block SDC of the same
corner. The slack of every port is compared with the flat timing of the
routed netlist with its SPEF. ``make handoff`` fails if a difference exceeds
5 ps. Differences are slack through the model less flat slack, so a positive
figure is optimistic:

.. list-table::
   :header-rows: 1

   * - ports
     - count
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``ref_data``
     - 69
     - -0.26
     - -0.24
     - -0.21
     - -0.15
   * - ``ref_valid``
     - 1
     - +0.13
     - -0.22
     - +0.10
     - -0.15
   * - ``ref_ready``
     - 1
     - -0.44
     - -0.06
     - -0.29
     - -0.03
   * - ``cu_*``
     - 114
     - -0.58
     - -0.24
     - -0.43
     - -0.16
   * - ``res_*``
     - 66
     - -0.98
     - +0.77
     - -1.17
     - +0.97
   * - ``reg_*``
     - 59
     - -1.22
     - -0.90
     - -1.57
     - -1.28

Only ports with a timed path count: 69 of the 128 ``ref_data`` bits are read.
On the layout of commit 223c41e the largest differences were -3.12 ps (setup
at SS) and +2.01 / +1.83 ps (hold at SS / FF), all at ``res_ready``, whose
high fanout the model folds into one pin capacitance. The hold margin of the
flow takes the +1.8 ps at FF (the specification's "Hold margin").

What was looked for and found:

- The clock-port driver. The ``BUFx4`` driver of the functional constraints
  would count into every arc of a model. The models are written without it;
  the router's model writer turned out to ignore it, so a model written with
  it was byte-equal.
- Corners mixed in one session. Written with both corners loaded, the FF
  model differed from the one written alone only in its minimum period, which
  took the slow value. Each model is written alone.
- Derates. The models' delay arcs carry no derate, while their check arcs
  hold the block's, so the top must keep the block SDC's 5% derates. With the
  derates taken off the top, outputs read about 20 ps optimistic.
- Clock path shared with the reference register. Flat timing credits an
  output with the clock path that its launching register shares with the
  register that the budget counts from (up to 29.8 ps at SS on this layout),
  which a model cannot know. The comparison takes that credit off the flat
  slack.
- Resets. ``rst_n`` and ``reg_rst_n`` are bounded with
  ``-ignore_clock_latency``, which a check arc cannot express, so their rows
  are listed but not held.

Block SDC and clock arrival
---------------------------

The block SDC stands alone: the clocks, the uncertainties, the derates, the
port budgets with their minimums, and the clock arrival at the port register
nearest the mean as numbers. Its arrival figures, in ps from the clock port:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - early / late at the reference register
     - mean
     - mean, clock port undriven
   * - SS
     - ``clk``
     - 237.7 / 276.1
     - 256.9
     - 248.9
   * - SS
     - ``reg_clk``
     - 131.5 / 157.8
     - 144.7
     - 120.9
   * - FF
     - ``clk``
     - 149.2 / 172.1
     - 160.7
     - 156.7
   * - FF
     - ``reg_clk``
     - 74.0 / 87.2
     - 80.6
     - 70.2

The hand-off reports give, on the SPEF that sign-off extracts: setup +58.5 ps
and hold +19.5 ps at SS, setup +266.4 ps and hold +3.3 ps at FF in mode
``func``, and setup +851.1 ps and hold +3.3 ps at FF in mode ``shift``.

Abstract
--------

The LEF is 225.18 x 151.74 um with every pin as placed (the stream pins on
M5 at the north edge and on M4 at the west and east edges, the register,
scan, clock and reset pins on M5 at the south edge), VDD and VSS on M9 as
strap pins over the die, M1 to M7 blocked over the whole die and the M8
straps blocked as drawn. The router's abstract writer blocked every layer in
use, M8 and M9 included, so ``flow/handoff_lef.tcl`` keeps its pins and
writes the obstructions itself; a check reads the LEF back and compares each
pin shape, the size and the obstructions with the database.

Failure tests
-------------

``make handoff-fails`` shows each check failing on a bad view: a LEF
without VSS, a LEF with the ``clk`` pin moved to M6, an SS model written at
the fast corner (605 port checks over the 5 ps limit), and constraints with no
measured core clock.

Not checked
-----------

The LEF carries no antenna figures and no symmetry. The Liberty models cover
mode ``func`` only; mode ``shift`` is given by the timing reports. The model
check compares port slacks, not each arc's delay and slew tables.
