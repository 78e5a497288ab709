Trial synthesis
===============

The first complete RTL was synthesized at the SS corner against the layout
constraints, three ways from one copy of ``rtl/``: flat at ``LANES = 8`` (the
netlist that the flow places), with every module kept at ``LANES = 8`` for a
count by unit, and flat at ``LANES = 4``. The RTL was still changing while
this ran, and the flat count moved between 44,547 and 45,695 cells over the
copies taken that day.

::

   FLOW-040 44998 cells, 10022 of them registers, area 15402.4; the clock of 943 ps is met with 2 ps to spare
   FLOW-040 46775 cells, 10022 of them registers, area 15448.1; the clock of 943 ps is missed by 409 ps
   FLOW-040 41824 cells, 9829 of them registers, area 14933.3; the clock of 943 ps is met with 2 ps to spare

The areas include the nine memories (8,895 um2). The run with kept modules
misses the clock because no logic crosses the module borders, so it serves
only for the counts below.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - cells
     - flops
   * - reference loader and decimators
     - 3,000
     - 4,503
     - 1,179
   * - current-CU loader and staging
     - 2,500
     - 9,241
     - 2,602
   * - subblock vector generator
     - 1,500
     - 2,111
     - 411
   * - window fetch and row alignment
     - 3,500
     - 4,485
     - 1,208
   * - horizontal filter, 8 lanes
     - 7,000
     - 4,901
     - 272
   * - vertical filter, 4 lanes, column store
     - 6,000
     - 7,864
     - 1,266
   * - SAD, cost, rate table
     - 2,000
     - 3,604
     - 821
   * - level sequencer, rotator, candidate table
     - 3,500
     - 4,466
     - 635
   * - register block, crossings, result output
     - 2,500
     - 5,514
     - 1,624
   * - reset synchronisers, clock gates, glue
     -
     - 77
     - 4
   * - total
     - 31,500
     - 46,766
     - 10,022

The units add up to 46,766 cells against the plan's 31,500. The current-CU
loader is the largest miss, at 3.7 times its estimate with 2,602 flops of
staging, and the register block doubles its figure. The horizontal filter
comes in under its estimate. Flat synthesis merges logic across the units and
gives 44,998 cells, 4% fewer.

LANES
-----

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - area (um2)
     - SLVT cells
   * - 8
     - 44,998
     - 10,022
     - 15,402
     - 5.3%
   * - 4
     - 41,824
     - 9,829
     - 14,933
     -

Halving the lanes saves only 3,174 cells, because the vertical filter, the
loaders and the register block do not scale with ``LANES``. At ``LANES = 8``
the first placement holds 48,796 cells before the clock tree and hold repair
(see the record of the first placement), under the 52,500 at which the rule
of the plan would turn to ``LANES = 4``. The tree and hold buffers still come
on top, so the choice is settled only by the placed count after them.
``LANES = 4`` was not placed.

The netlist has 12 RVT cells, the clock gates as the RTL instantiates them.
Every flop is a DFFHQN, so each has an SDFH twin.
