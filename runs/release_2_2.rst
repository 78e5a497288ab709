Release 2.2
===========

Release 2.2 is the gated 1.2 GHz grade of release 2.1 with the port
registers' arrival at FF and the timing models closed at their cause. Its
layout is built by ``make lp-all`` in ``build/ame_1200_lp/`` and its views
stand in ``views/2.2/``. The release commit is bfae43d. One ``make signoff``
from a fresh clone of it gave SIGNOFF PASS at every level with every own
check passing, so 2.2 is signed off.

make signoff from a fresh clone
-------------------------------

A clone of bfae43d in ``/var/cache/awka-ame/rel22``, with ``build`` a link to
an empty folder, ran ``make signoff`` alone on the machine. Its summary
(``build/signoff/make/summary.txt``, written by ``scripts/signoff_summary.py``):

::

   part                 verdict  start  min  note
   sources              passed   00:39    0
   build-ame            passed   00:39   13
   layout-grade         passed   00:40    9
   layout-lp            passed   00:40   10
   build-eco            passed   00:53    9
   build-grade          passed   01:01    9
   build-lp             passed   01:11   51
   checks-lp            passed   02:01    0
   build-lp21           passed   02:01   12
   digests              passed   02:13    5
   run-ame              passed   00:53   62  SIGNOFF PASS ame: 31 passed; not applicable: frozen, antenna, levels
   run-ame_eco          passed   01:01   63  SIGNOFF PASS ame_eco: 31 passed; not applicable: antenna, levels, faults
   run-ame_1200         passed   01:55   56  SIGNOFF PASS ame_1200: 31 passed; not applicable: antenna, levels, faults
   run-ame_1200_lp      passed   02:05   57  SIGNOFF PASS ame_1200_lp: 31 passed; not applicable: antenna, levels, faults

   wall time: 142 min, from 00:39 to 03:01
   memory in use: peak 30.0 GiB at 02:14, from 284 samples
   signoff: PASS, all 14 parts passed

The digest part gave:

::

   digests: PASS, all 67 files of 1.0, 1.1, 2.0 and 2.1 equal their recorded digests
   release-digests-fails: PASS, the comparison failed on the changed DEF

``checks-lp`` ran ``lp-model-check`` and ``lp-arrival`` as checks that must
pass, and ``build-lp`` ran ``lp-all`` with every own check of 2.2 and its
failure demonstration, the power run and the macro activity check (11 pins
within 0.5% of cycles). The final DEF, netlist, SPEF and every view of 2.2
in the clone are byte-equal to those of the working tree.

Figures of the sign-off run of ``ame_1200_lp``:

::

   figures: synth_cells=47690 die_area_um2=34169 core_area_um2=32559 cell_area_um2=8226.4 wire_length_um=3.7923e+05
            power_mw=66.586 period_ns=0.833 setup_slack_ns=0.025823 hold_slack_ns=0.002718

.. list-table::
   :header-rows: 1

   * - item
     - 2.2
   * - mutants, all and control
     - 93.3% (28 of 30), 85% (17 of 20)
   * - coverage, lines and branches
     - 98.7%, 97.9%
   * - IR drop, VDD and VSS
     - 0.20% (1.42 mV), 0.18% (1.28 mV)
   * - port skew, ``clk`` at SS, TT, FF (limit 41.65 ps)
     - 9.2, 10.5, 19.1 ps
   * - routing, DRC, LVS
     - 0 violations, 0 opens, 0 shorts; deck clean; LVS clean

``runs/signoff.csv`` keeps 2.1's figures for the rows of ``ame_1200_lp`` but
setup and hold, which the working-tree run renewed; the 2.2 figures above
lie within its 2% (power 66.59 against 66.55 mW), and the record check
passed.

Power by group, from ``make lp-power`` in the same run (TT, workload):

.. list-table::
   :header-rows: 1

   * - group
     - 2.1 (mW)
     - 2.2 (mW)
   * - macros, kit model
     - 10.40
     - 10.40
   * - macros, fixed estimates
     - 38.50
     - 38.50
   * - clock network (655 buffers and inverters, 32 gates in 2.2)
     - 4.8
     - 4.85
   * - registers
     - 8.6
     - 8.60
   * - combinational
     - 4.1
     - 4.06
   * - total (sign-off)
     - 66.4 (66.55)
     - 66.41 (66.59)

Sign-off on the working tree
----------------------------

Run on the working tree of the release layout (the files of the release
commit), before the fresh-clone run:

::

   $ signoff run signoff/ame_1200_lp.toml --only slack,electrical --record -j 8
   PASS  electrical   13 of 13 items passed, 370 s
   PASS  slack        36 of 36 items passed, 372 s
   figures: period_ns=0.833 setup_slack_ns=0.025823 hold_slack_ns=0.002718
   SIGNOFF PARTIAL ame_1200_lp (not signed off): 2 passed; not applicable: record

``--record`` renewed the setup and hold figures of ``ame_1200_lp`` in
``runs/signoff.csv``; its other figures are those of 2.1's whole run, which
the 2.2 layout meets within the record's 2% (cells, wire and area move by
under 0.5%).

A whole run with ``--record`` on an earlier 2.2 layout was stopped after its
first nine checks passed, because ``make lp-timing`` had shown a hold miss
at FF that the flow's hold stages did not see (``ref_data[15]`` to
``u_ref_loader.beat_count[5]``, -0.7 ps). The hold stages then read their
constraints after the parasitics, mended it, and the layout above was built.

.. list-table::
   :header-rows: 1

   * - item
     - 2.2
     - 2.1
   * - setup/func/SS, TT, FF
     - +25.8, +121.0, +168.7 ps
     - +24.2, +129.6, +175.8 ps
   * - hold/func/SS, TT, FF
     - +16.2, +10.4, +3.6 ps
     - +16.8, +11.6, +2.3 ps
   * - setup/shift/SS; hold/shift/FF
     - +678.0; +2.7 ps
     - +674.4; +2.3 ps

Own checks on the working tree
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make lp-arrival``
     - SS 259.9 ps against 256.9 (+3.0), FF 164.1 ps against 160.7 (+3.4): PASS
   * - ``make lp-model-check``
     - func: SS -0.80, FF -0.95 ps (``cu_valid`` setup); shift: SS +1.03,
       FF +1.18 ps (``cu_valid`` hold): PASS
   * - ``make lp-checks``
     - pins, floorplan (52.35% placed, 52.94% routed), scan shift on all
       eight chains, four-state reset, insertion (latest 287.6 ps), SLVT
       6.7% of 53,872 cells, each with its failure demonstration: PASS
   * - ``make lp-handoff-model-fails``
     - a 2.1-style view and a shift view of the wrong corner both fail: PASS
   * - ``make gate-bench``
     - 17 runs passed
   * - ``make lp-timing``
     - cost loop at SS +39.2 ps (2.1: +42.7)

CI alone
--------

``make ci`` from a fresh clone of 8d563c2, with ``build`` a link to an empty
folder and an empty ``HOME``, with nothing else running on the machine:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - ``model-test-ci``, ``cases-check``
     - 2, 7
   * - ``signoff-ci`` (1.0: lock, design, bench, coverage, mutants)
     - 297
   * - ``eco-ci``
     - 51
   * - ``place``, ``check-placed``, ``check-placed-fails`` (1.0)
     - 101, 3, 8
   * - ``equiv``, ``equiv-fails`` (1.0)
     - 34, 18
   * - ``signoff-early`` (1.0)
     - 207
   * - ``check-floorplan``
     - 9
   * - ``grade-ci-bench``
     - 43
   * - ``gate-bench`` (17 runs)
     - 70
   * - ``lp-ci`` (2.2: lock, design, bench, placement with its checks,
       equivalence, early sign-off)
     - 423
   * - total, 14 steps, PASS
     - 1,273

Against the 1,585 s of 2.1's CI, which ran beside a sign-off run, two
failure demonstrations left CI for ``make signoff``, which runs the same
targets on the same faults: ``gate-bench-fails`` (165 s with the new runs)
and ``check-floorplan-fails`` (11 s).
