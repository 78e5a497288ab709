Release 2.2 clock tree
======================

Release 2.1 met the registers' mean arrival at SS but came out 7.2 ps later
than 1.x at FF (167.9 against 160.7 ps at the port registers). This record
finds the cause in the FF branch report of 2.1, and judges each change on the
placed layout of 2.1 at the clock tree stage, at both corners, before the
chosen tree was routed.

Cause
-----

``make lp-clock-split`` walks the clock path of one register of each group
and adds every net's delay to the wire and every driver's delay to the
cells. On the routed 2.1 layout (release commit 7d3e4f1):

.. list-table::
   :header-rows: 1

   * - register group
     - SS total, wire, cells (ps)
     - FF total, wire, cells (ps)
   * - leaf ``clk_trunk_1_15`` (``u_ref_loader.b_first``)
     - 253.2, 84.9, 168.3
     - 174.3, 81.2, 93.1
   * - reference loader, quarter decimator gate
     - 241.5, 80.1, 161.5
     - 166.4, 76.8, 89.7
   * - reference loader, half decimator gate
     - 247.0, 71.1, 176.0
     - 167.6, 67.7, 100.0
   * - window fetch, quarter gate
     - 254.3, 78.5, 175.8
     - 173.2, 75.1, 98.1
   * - leaf ``clk_trunk_1_11``, south row (``u_sbv_gen.prep_mx``)
     - 255.7, 42.9, 212.8
     - 161.6, 40.4, 121.2

The north-east leaf and the gates of the reference loader and the window
fetch all hang on the root's net, and that one net gives them 62 to 70 ps at
SS and 61 to 69 ps at FF of their wire. Wire delay hardly falls from SS to FF
(about 4%), while cell delay falls by 45%, so these branches are 28 to 34% wire
at SS and 40 to 47% at FF. Balancing matches every branch at SS, which leaves
the wire-heavy corner 10 to 13 ps later than a south leaf at FF.

Runs at the clock tree stage
----------------------------

Each run started from the placed layout of 2.1. The figures are the ``clk``
registers' mean and the memories' lead on it as ``report_clock_trees`` gives
them at the tree stage, before repair. 2.1 gave 259.4 and 170.0 ps, with leads
of 34.9 to 58.4 ps at SS and 23.0 to 44.0 ps at FF. After routing, 2.1's mean
came out 3.5 ps lower at SS and 2.1 ps lower at FF in the hand-off timing.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - mean SS / FF (ps)
     - lead SS / FF (ps)
     - outcome
   * - 1
     - a trunk node of its own (``CTS_TRUNK_NODES``) at the centre of the
       reference loader's 1,172 registers in the box 127 to 220 by 85 to
       149 um, fed from the root's net, with the north-east leaf and six gates
       on it
     - 261.2 / 164.2
     - 36.7 to 60.2 / 17.2 to 38.2
     - FF falls by 5.8 ps and SS rises by 1.8 ps; the memories lose 5.8 ps
       of lead at FF
   * - 2
     - run 1, and each other gate on the nearest trunk net that still meets
       the target, in place of the latest
     - 253.9 / 159.8
     - 29.5 to 53.0 / 12.9 to 33.9
     - the target falls to 257.1 ps, so SS would miss 1.x by about 6 ps and
       the memories lose their lead; not kept
   * - 3
     - run 2 with a BUFx12 starting the memory branch
     - 254.7 / 160.3
     - 35.0 to 58.5 / 15.0 to 36.0
     - as run 2
   * - 4
     - run 1 with a BUFx12 starting the memory branch
       (``CTS_MEMORY_ROOT_CELL``)
     - 261.9 / 164.6
     - 42.2 to 65.7 / 19.3 to 40.3
     - kept: the layout of 2.2
   * - 5
     - run 1 with a BUFx16f starting the memory branch
     - 264.3 / 165.8
     - 47.9 to 65.0 / 23.4 to 35.9
     - the larger buffer loads the port, so the registers come 2.4 ps later
       at SS, too near the 5 ps limit after routing
   * - 6
     - run 3 with the target held at 264 ps at SS
     - 263.0 / 165.0
     - 43.2 to 66.8 / 19.7 to 40.7
     - no better than run 4, with seven more delay buffers

Run 4 gives up 3.7 ps of the memories' lowest lead at FF against 2.1 at this
stage and gains 7.3 ps of it at SS. After routing (below) the far memories'
smaller lead at FF cost 60 more hold buffers at the inputs of the CU buffer
and the quarter banks, so two more runs tried to bring those memories earlier
at FF with trunk buffers of their own for groups of memories, fed from the
memory branch's first buffer:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - lead SS / FF (ps)
     - outcome
   * - 7
     - run 4 with three memory trunks: the CU buffer and window banks 0
       and 1, the half and quarter banks, and the rest
     - 34.4 to 50.4 / 11.6 to 22.5
     - worse: the BUFx12 now drives three long wires, and every memory
       comes later
   * - 8
     - run 4 with a trunk of its own for the half and quarter banks only
     - 36.5 to 41.9 / 14.4 to 19.5
     - worse for the same reason; neither was kept

Routed layout
-------------

Run 4's settings went into ``lp/settings_2_2.mk`` and ``make lp-gds`` took
the tree through routing and the post-route stages. The post-route figures
are those of the flow's own timing (``eco.log``), and the port-register
arrivals are those of the hand-off timing (``make lp-arrival``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.x
     - 2.1
     - 2.2
   * - mean ``clk`` arrival at the port registers, SS
     - 256.9 ps
     - 255.9 ps
     - 259.4 ps (+2.5)
   * - mean ``clk`` arrival at the port registers, FF
     - 160.7 ps
     - 167.9 ps
     - 163.7 ps (+3.0)
   * - memories ahead of the registers' mean, SS
     -
     - 41.5 to 65.7 ps
     - 47.8 to 72.1 ps
   * - memories ahead of the registers' mean, FF
     -
     - 29.1 to 49.8 ps
     - 24.1 to 45.6 ps
   * - latest clock pin at SS (limit 350 ps)
     -
     - 287.9 ps
     - 287.5 ps
   * - delay buffers in the core clock's tree
     -
     - 66
     - 83

Both corners are within 5 ps of 1.x. The gain at FF is not where the node
stands. The review of 2.2 timed the routed 2.1 and 2.2 layouts by unit group
in sessions of its own (the flow's extraction, about 0.6 ps off the hand-off
parasitics; no make target writes this table):

.. list-table::
   :header-rows: 1

   * - group
     - SS 2.1 / 2.2 (ps)
     - FF 2.1 / 2.2 (ps)
   * - every ``clk`` register
     - 257.1 / 260.7
     - 168.4 / 164.3
   * - reference loader, quarter decimator
     - 243.4 / 263.6
     - 166.8 / 171.7
   * - reference loader, half decimator
     - 249.4 / 262.9
     - 168.9 / 167.3
   * - vertical filter (``u_interp_v``)
     - 261.5 / 262.9
     - 171.4 / 163.8
   * - window fetch
     - 257.0 / 256.2
     - 170.7 / 164.0
   * - row align
     - 258.8 / 254.0
     - 167.8 / 159.2
   * - register block
     - 258.1 / 257.6
     - 163.7 / 159.0
   * - CU loader, half decimator
     - 257.3 / 262.3
     - 165.3 / 176.9

The corner's own registers come no earlier: their wire went (the leaf's
register from 81.2 to 57.1 ps of wire at FF) but balancing padded them back
up to the target at SS. The centre groups, whose gates stay on the root's
net, came 5 to 9 ps earlier at FF, because that net no longer carries the
corner's 200 um of wire. Two effects work the other way. Four gates of the
CU loader took ``clk_trunk_0_3_net``, which the node had emptied of its
east leaves, and the gate taps' estimate of 0.3 ps/um missed there by up to
16 ps, so ``u_cu_loader.u_beat_gate`` set the balancing target of 264.3 ps
and those branches are the late ones at FF (176.9 and 177.8 ps). Without
that overshoot the target would have been about 257 ps (run 2) and SS about
6 ps early. The SS target is therefore met on this placement by the latest
branch and not by design, which the README lists as open. The memories keep the plan's lead of
about 60 ps at SS (the window banks at 63 to 72 ps, the far banks at 48 to
53 ps, 6 ps more than 2.1). At FF the lead is 5 ps smaller than 2.1's,
because the registers now arrive earlier at FF while the memory branch,
whose trunk node legalisation leaves 60 um north of most memory clock pins,
is as wire-heavy as before. Hold into the memories at FF is covered by the
routed layout's hold repair, and the hold slack at FF is given in the release
record.
