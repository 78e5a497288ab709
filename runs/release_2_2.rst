Release 2.2
===========

Release 2.2 is the gated 1.2 GHz grade of release 2.1 with the port
registers' arrival at FF and the timing models closed at their cause. Its
layout is built by ``make lp-all`` in ``build/ame_1200_lp/`` and its views
stand in ``views/2.2/``. It is signed off when one ``make signoff`` from a
fresh clone of the release commit gives SIGNOFF PASS at every level and every
own check passes; that run is recorded below once it has ended.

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
