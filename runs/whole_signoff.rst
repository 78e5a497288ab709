Whole sign-off: PASS
====================

The second whole run, ``signoff run signoff/ame.toml -j 10 --record``, read
the routed layout of ``make gds pictures`` built from the sources of commit
223c41e, after the fixes that the first whole run called for (see the record
"First whole sign-off"): both resets held released in mode shift, the ignored
input bits, the register-block crossings and the restructured filter
registers listed in the configuration, and a testbench that takes result
beats only after the first core reset has acted. It took 38 minutes on 10
threads.

::

   PASS  slack        36 of 36 items passed, 825 s
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed, 1806 s
   PASS  faults       1 of 1 items passed, 154 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - setup slack, func, SS / TT / FF (ps)
     - +40.5 / +181.7 / +242.2
     - +40.9 / +183.1 / +243.5
   * - hold slack, SS / TT / FF (ps)
     - +29.3 / +19.4 / +12.1
     - +29.4 / +19.5 / +12.4
   * - setup slack, shift, SS (ps)
     - -349.1
     - +788.6
   * - failed checks
     - gatesim, rtl, structure, crossings, slack, record
     - none
   * - clock skew, port registers from the mean (ps)
     -
     - 19.8, at most 8.4
   * - IR drop, power at TT
     -
     - 0.34% (2.4 mV), 87.4 mW (66.7 mW in the SRAMs)
   * - coverage, lines and branches
     -
     - 98.7%, 97.9%
   * - mutants, all and control
     -
     - 27 of 30, 17 of 20

Four checks had nothing to judge: frozen (no ECO yet), antenna (ASAP7 has no
antenna rules), rebuilt (no committed view) and levels (a flat block). The
SRAM timing, power and IR figures are estimates, because the macros have
typical views only. The own checks passed on the same layout:
``check-scan`` (every chain its exact length), ``check-reset-x``,
``check-insertion`` (clk 204 to 286 ps, reg_clk 155 to 162 ps at SS) and
``check-vt`` (SLVT 7.4%).

Not run in this session: ``make signoff`` in one go from a clean checkout.
Each of its stages was run, and the layout that this run read was built by
the committed stage scripts.

Clean rebuild
-------------

``make signoff`` was then run in a fresh clone of commit 6bae618 on 8
threads. It rebuilt the same layout (54,925 cells) from synthesis to GDS in
about 8 minutes, passed ``check-placed``, ``check-floorplan``, ``equiv``,
``check-scan``, ``check-reset-x``, ``check-insertion`` and ``check-vt``, and
the whole sign-off run ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ame: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check had nothing to compare in that clone, which has no locked
copy beside it.
