Release 3.0 trial synthesis
===========================

The 3.0 RTL (the 2.2 source with the loader patch of commit 536a291) was
synthesized at the SS corner against the layout constraints at 833 ps, flat
(the netlist that the flow places) and with every module kept for a count by
unit. The 2.2 source was synthesized by unit the same way, and its flat
figures are those of its release build. Both runs used 8 threads.

::

   3.0 flat     FLOW-040 42524 cells, 9083 of them registers, area 15100.8; the clock of 833 ps is missed by 17 ps
   2.2 flat     FLOW-040 47699 cells, 10029 of them registers, area 15583.8; the clock of 833 ps is missed by 25 ps
   3.0 by unit  44374 cells, 9083 registers, area 15104.7, missed by 375 ps
   2.2 by unit  46811 cells, 10029 registers, area 15467.3, missed by 370 ps

The areas include the nine memories (8,895 um2). The worst flat path of both
is the same, from the core reset synchroniser to ``ref_ready``, an estimate
that the layout's port buffer takes. No loader path is named. The runs with
kept modules miss the clock because no logic crosses a module border, so
they serve only for the counts below. Revisions of the loader close to the
final one gave 44,872 to 45,315 cells flat, so the flat count moves by about
6% with the synthesis's own choices.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - 2.2 cells
     - 2.2 flops
     - 3.0 cells
     - 3.0 flops
   * - reference loader and decimators
     - 4,445
     - 1,179
     - 4,342
     - 1,179
   * - current-CU loader
     - 9,229
     - 2,602
     - 6,807
     - 1,656
   * - subblock vector generator
     - 2,121
     - 411
     - 2,112
     - 411
   * - window fetch and row alignment
     - 4,544
     - 1,208
     - 4,485
     - 1,208
   * - horizontal filter, 8 lanes
     - 4,916
     - 272
     - 5,048
     - 272
   * - vertical filter, 4 lanes, column store
     - 7,872
     - 1,266
     - 7,750
     - 1,266
   * - SAD, cost, rate table
     - 3,526
     - 821
     - 3,604
     - 821
   * - level sequencer, rotator, candidate table
     - 4,632
     - 639
     - 4,698
     - 639
   * - register block, crossings, result output
     - 5,424
     - 1,627
     - 5,426
     - 1,627
   * - reset synchronisers, clock gates, glue
     - 93
     - 4
     - 93
     - 4
   * - total
     - 46,811
     - 10,029
     - 44,374
     - 9,083

The loader falls by 2,422 cells and 946 flops, to 6,807 and 1,656, against
the plan's estimate of about 3,500 and 1,500. About 1,800 of its cells are
the FIFO's input selects, since each of its 16 entries takes one of four
segments, and about 1,270 are the inverters behind its flops, which the kit
builds with an inverted output only. Flat, the standard cells fall by 483
um2, against the 750 um2 estimated.

Measured loads
--------------

A harness of the loader alone (not part of the project's tests) counted
every access of the CU buffer. Every word takes exactly seven accesses, and no
word outside the CU's shape is touched. It also passed 128 headers in mid-CU
and 100 core resets in mid-load.

.. list-table::
   :header-rows: 1

   * - CU
     - accesses
     - load alone
     - with the SAD stage reading one cycle in five
     - largest FIFO use, alone and with the SAD stage
   * - 32x32
     - 588
     - 592
     - 739
     - 14, 15
   * - 32x16
     - 294
     - 298
     - 372
     - 14, 15
   * - 16x32
     - 294
     - 299
     - 373
     - 14, 15
   * - 16x16
     - 147
     - 152
     - 189
     - 14, 15

The released testbench passes on 3.0 through sign-off's bench check (design
14 of 14, bench 16 of 16), with ``full_candidate_cycles`` 320 and
``cu_cycles`` 20,136 (2.2: 20,207).

What was not run here: coverage, mutants, equivalence and netlist
simulation, which the layout and sign-off runs of 3.0 cover. The interlock
that holds a segment while a read of its word is in flight never acted in
any run, because no input sequence puts two segments of one word next to
each other in the FIFO (specification, section "Release 3.0"), so its
mutants are expected to survive.
