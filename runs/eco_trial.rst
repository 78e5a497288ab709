Post-route ECO stage on a real miss
===================================

The ECO stage (``flow/eco.tcl``) sits between detailed routing and the final
layout. It extracts the routed database, and when any end misses the flow's
setup or hold margin or any slew, capacitance or fanout limit breaks, it
repairs the layout on the extracted wires, legalises only the new and changed
cells, reroutes each net whose pins changed, fills, extracts again and writes
``final.odb``, ``final.def``, ``final.v`` and ``final.spef``. When nothing
misses it copies the routed layout unchanged.

A layout with a real miss
-------------------------

``make eco-trial-layout`` runs global routing without its hold repair, in
either mode, on a copy of the clock-tree database, and then the detailed
route. On the clock tree of commit b7b0a31 it gave a routed layout that
misses hold at FF after extraction:

::

   make eco-trial-layout AME_BUILD=build/eco_trial3 NUM_CORES=4
   groute_before_repair: slow setup -6.5 tns -68.6, hold 7.2 tns 0.0, fast setup 184.4 tns 0.0, hold -3.0 tns -3.0 ps
   route: slow setup 27.8 tns 0.0, hold 19.7 tns 0.0, fast setup 201.4 tns 0.0, hold -2.5 tns -2.5 ps

The ECO stage then ran on it at the flow's margins (0 ps setup, 4.4 ps hold):

::

   make eco AME_BUILD=build/eco_trial3 NUM_CORES=4 -o build/eco_trial3/route.def
   eco: 0 setup and 9 hold endpoints below their margins (0 and 4.4 ps), 0 slew, 0 capacitance and 0 fanout limits broken
   eco: 10 cells added (10 HB1xp67_ASAP7_75t_L), 0 resized, 0 moved, 0 removed
   eco: 20 nets rerouted, wire length 357918 to 357921 um, cell area 17075.6 to 17076.2 um2
   eco: 9 of 9 endpoints fixed, 0 below their margins after, 0 slew, 0 capacitance and 0 fanout limits broken
   [INFO DRT-9903] check_drc: 0 violations.
   eco: 34 s

.. list-table::
   :header-rows: 1

   * -
     - routed, before the ECO
     - after the ECO
   * - setup at SS (ps)
     - +27.8
     - +27.8
   * - hold at SS (ps)
     - +19.7
     - +20.9
   * - hold at FF (ps)
     - -2.5
     - +4.8
   * - ends under the hold margin
     - 9
     - 0
   * - cells
     - 50,598
     - 50,608
   * - wire length (um)
     - 357,918
     - 357,921
   * - router violations
     - 0
     - 0

The one end below zero was the scan input of ``u_cu_loader.full_store[0][69]``
behind ``scan_in``, which went from -2.46 to +22.95 ps. The other eight were
register and port ends between 3.1 and 4.4 ps. Each got one delay cell. The
legaliser had 0.58 um2 of new cells to place with every other cell locked,
and the detailed route of the 20 nets took a few seconds. The whole stage took
34 s at four threads, and the GDS merge about 1.5 minutes more.

With nothing to mend
--------------------

On the layout of the same commit, built with the global-route repair, the
stage found one hold end at 3.9 ps, under the 4.4 ps margin, and mended it
with one delay cell and two rerouted nets (hold +4.7 ps after). On the routed
layout of commit 223c41e, whose worst hold end at FF read +13.2 ps, it found
nothing to mend and wrote the layout unchanged: its database, DEF, netlist
and SPEF were byte-equal to its input's, and its GDS differed only in the
time stamps.

Not checked
-----------

- Sign-off was not run on the trial's layout; its figures above are the
  flow's, from the router's own extraction, which read 2.4 to 2.6 ps more
  hold at FF than sign-off on the layouts where both were run.
- The stage times the flow's constraints only, in which the test pins are
  free. A hold miss that only mode ``shift`` sees, through its own port
  budgets, is left to sign-off.
- A repair for a slew, capacitance or fanout limit alone, with no timing
  miss, has not been exercised, since no layout broke a limit.
- The router never stopped with DRT-1231 (a pin without an access point), so
  the stage has no retry for it.
