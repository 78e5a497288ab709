Release 2.1
===========

Release 2.1 is commit 7d3e4f1: the power recovery of the 1.2 GHz grade, with
the layout that ``make lp-all`` builds in ``build/ame_1200_lp/`` and its views
in ``views/2.1/``. It is not signed off as a release, because two targets of
its own miss (section "Misses" below), although every check of sign-off
passes.

Sign-off
--------

The whole sign-off run with ``--record`` on the working tree of f9cbdc7, whose
layout and views are those of 7d3e4f1 (7d3e4f1 only makes the 2.0 and 2.1
source copies wait for the regenerated 1.1 cases):

::

   SIGNOFF PASS ame_1200_lp: 30 passed; not applicable: antenna, levels, faults, record

A fresh clone of 1d1c7d8, whose files differ from f9cbdc7 only in
``runs/signoff.csv``, rebuilt 1.0 to GDS and 2.1 to GDS with its views in
900 s at 8 threads a layout, two layouts side by side. The final DEF,
netlist, timing models, block SDCs and LEF of 2.1 were byte-equal to those of
the working tree, and the GDS equal but for its time stamps. After a pull to
f9cbdc7, the release run failed ``bench``, ``gatesim`` and ``mutants`` on
``test=config``:

::

   fail run/test=config: BENCH FAIL: case exit_off not found under build/ame_1200_lp/src/tests/cases/

The clone had made the 2.1 copy of the source before the 1.1 cases were
regenerated, which ``make signoff`` and CI never do, because they build the
ECO first. 7d3e4f1 makes the copies of 2.0 and 2.1 wait for the regenerated
cases. Pulled to 7d3e4f1, the clone made the 2.1 copy again with the cases,
no layout stage ran again, and the release run gave:

::

   SIGNOFF PASS ame_1200_lp: 31 passed; not applicable: antenna, levels, faults

It took 42 minutes at 8 threads, alone but for a CI run.

``make signoff``, which rebuilds and signs off all four levels from a fresh
clone, takes about four hours and was not run from a fresh clone. Its parts
were run in the working tree with the flow scripts of f9cbdc7: the rebuilds
of 1.0 and 2.0 from their clock tree stages (which the scripts of 2.1 touch),
``make eco-all``, the hand-off views of both, and ``make
release-digests-check``, which found all 50 files of 1.0, 1.1 and 2.0 equal
to their recorded digests. The layouts of 1.0, 1.1 and 2.0 are therefore
those of release 2.0's fresh-clone ``make signoff``, which gave SIGNOFF PASS
for ``ame``, ``ame_eco`` and ``ame_1200``; their sign-off was not run again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - power at TT on the workload (sign-off; own run)
     - 99.2; 99.0 mW
     - 66.5; 66.4 mW
   * - setup at SS, TT and FF, func
     - +23.9, +123.5, +166.4 ps
     - +24.2, +129.6, +175.8 ps
   * - hold at FF, func and shift
     - +3.8, +3.8 ps
     - +2.3, +2.3 ps
   * - cost loop, setup at SS
     - +62.3 ps
     - +42.7 ps
   * - latest clock pin at SS
     - 319.4 ps
     - 287.9 ps
   * - mean ``clk`` arrival at the port registers, SS and FF (1.x: 256.9, 160.7)
     - 288.1, 181.0 ps
     - 255.9, 167.9 ps
   * - timing models, worst port against flat timing
     - -10.3 ps, ``reg_addr[0]`` hold at SS
     - -7.9 ps, ``reg_addr[1]`` hold at SS
   * - SLVT share, placed cells, utilisation
     - 12.2%, 51,899, 52.64%
     - 9.5%, 53,621, 52.92%
   * - static IR drop
     - 0.38%
     - 0.23%
   * - coverage, mutants
     - 98.7% and 97.9%; 27 of 30 and 17 of 20
     - 98.7% and 97.9%; 27 of 30 and 17 of 20

Misses
------

- The mean ``clk`` arrival at the port registers is 7.2 ps later than 1.x's
  at FF, against a limit of 5 ps (``make lp-arrival``). SS is 1.0 ps earlier.
- The timing models read 7.9 ps (SS) and 5.1 ps (FF) less hold slack than
  the flat timing at ``reg_addr[0]`` and ``[1]``, against 5 ps both ways
  (``make lp-model-check``).

Both stand in ``make lp-misses``, which ``make signoff`` runs and reports.
The records "Release 2.1 clock tree" and "Release 2.1 layout" give the
attempts and what limits each figure.
