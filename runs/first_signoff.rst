First whole sign-off
====================

The routed layout of ``make gds pictures`` (``build/ame/final.def`` and
``final.gds``, with ``build/ame/synth.v`` as the synthesized netlist) went
through one whole ``signoff run signoff/ame.toml -j 8``. It took 43.5 minutes
on 8 threads and ended with ``SIGNOFF FAIL``: 24 checks passed, six failed and
four had nothing to judge.

::

   SIGNOFF FAIL ame (not signed off): 24 passed; failed: gatesim, rtl, structure, crossings, slack, record; not applicable: frozen, antenna, rebuilt, levels

Every layout check passed: placement, macros, grid, routing (no router
violation), drc (no marker outside the rules that stock blocks break too), lvs,
ir, power, clocks, electrical, parasitics and corners. Setup and hold pass in
the functional mode at every corner, and hold in scan shift.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +40.5
     - +181.7
     - +242.2
   * - hold slack, func and shift (ps)
     - +29.3
     - +19.4
     - +12.1
   * - setup slack, shift (ps)
     - -349.1
     - -287.7
     - -256.6
   * - ``clk`` mean insertion (ps)
     - 256.2
     - 195.0
     - 160.0
   * - ``reg_clk`` mean insertion (ps)
     - 144.1
     - 103.3
     - 80.3

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - register skew, ``clk``
     - 20.1 ps
   * - port registers from the mean, worst
     - 9.9 ps (limit 47)
   * - clock slew at register pins, TT
     - 25.7 ps (limit 60)
   * - placed cells, fill and taps aside
     - 54,943
   * - utilisation (cells, taps, memories)
     - 53.3%
   * - signal wire
     - 353,075 um, 521,795 vias, none on M8 or M9
   * - static IR drop
     - 2.4 mV (0.34%), limit 2%
   * - power, workload at TT
     - 87.4 mW, 66.7 of it in the memories (estimate)
   * - ``full_candidate_cycles``
     - 320

Failing items
-------------

.. list-table::
   :header-rows: 1

   * - check and item
     - figure
     - cause
   * - slack ``output_setup/shift``, SS, TT, FF
     - -349 ps at SS, 36 of 108 endpoints
     - In scan shift every port has half the 10 ns period, so the paths from
       ``rst_n`` to ``res_valid``, ``ref_ready`` and ``cu_ready`` and from
       ``reg_rst_n`` to ``reg_rdata`` and ``reg_ack``, which pass through gates
       only, have no time at all. The shift-mode constraints need a budget or a
       written exception for them. No layout can meet them as they stand.
   * - structure ``unread_input``
     - 91 inputs
     - ``ref_data`` and ``cu_data`` bits that the interface ignores (sample
       bits 1:0, spare bits, ignored header bits) and ``reg_wdata[31:16]``,
       which no register takes. They are now listed under ``[[allow]]``.
   * - crossings ``unlisted/func``
     - 433 crossings
     - The configuration and status transfers between ``reg_clk`` and ``clk``
       had no ``[[crossing]]`` entry. The request, acknowledge and need signals
       are now listed as synchronisers and the committed copy and the status
       copy as qualified data.
   * - rtl ``registers``
     - 160 of 10,057 registers
     - Next states of ``u_datapath.u_interp_v.v1_carry`` differ from the RTL,
       and 24 registers (``v1_carry`` upper bits, ``pred_data``) have no
       partner. Synthesis splits the vertical filter's carry-save total
       differently between its sum and carry registers. The final netlist
       passes equiv against ``synth.v``, so the layout keeps what synthesis
       made.
   * - gatesim, 24 runs
     - 0 of 24
     - Both ``synth.v`` and the final netlist fail every bench run that starts
       their registers at all ones (and ``synth.v`` from a random state),
       with a result beat at 1.4 ns, before any reset has acted. The RTL
       passes.
   * - record ``run``
     - error
     - ``runs/signoff.csv`` has no row for ``ame``: a run with ``--record``
       must be made and committed.

The unread inputs and the crossings were the configuration's own. With the new
entries, a run of ``--only structure,crossings`` passed both:

::

   PASS  structure    7 of 7 items passed, 70 s
           note: unread inputs that are listed: 91
   PASS  crossings    6 of 6 items passed, 142 s

The shift-mode setup misses went away with the case analysis that the shift
constraints now put on both resets, which came after this run. A timing run
(``--only slack,electrical,clocks``) on the last layout, with those
constraints, passed all three checks:

::

   PASS  electrical   13 of 13 items passed, 302 s
   PASS  slack        36 of 36 items passed, 303 s
   PASS  clocks       16 of 16 items passed, 928 s
   figures: period_ns=0.943 setup_slack_ns=0.040882 hold_slack_ns=0.012368

.. list-table::
   :header-rows: 1

   * - slack (ps), last layout
     - SS
     - TT
     - FF
   * - setup, func
     - +40.9
     - +183.1
     - +243.5
   * - setup, shift
     - +788.6
     - +838.1
     - +864.7
   * - hold, func and shift
     - +29.4
     - +19.5
     - +12.4

The rtl failure is now answered by a ``[[retimed]]`` entry for the vertical
filter's sum, carry and prediction registers, which equiv proves. The gatesim
runs failed because a netlist that starts from all ones raises ``res_valid``
before the reset synchroniser has acted, and the bench took that beat. The
bench now waits for the first core reset. Neither change has been through a
whole sign-off run yet, and the record needs a run with ``--record``, which
this session did not make.

What was not checked
--------------------

- The memories are black boxes with typical views only, so their timing, power
  and IR figures are estimates.
- The drc deck ran on 74 of the die's 368 windows.
- The flow's own checks (scan shift through every chain, the four-state run,
  insertion and Vt scripts) were not run in this session.
