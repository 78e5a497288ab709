Release 2.1 clock tree
======================

The first placed layout of 2.1 (``make lp-place``, both RTL patches) was taken
through the clock tree stage seven times, each run changing one cause that
the previous run's branch report showed. Each run started from the same
placed database, so the figures compare directly. The registers' mean
arrival is on the ``clk`` flops at SS after the tree, as ``report_clock_trees``
gives it; 2.0 balanced to 293.4 ps with 80 delay buffers and gave a mean of
290.9 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - balanced to
     - registers, mean and spread at SS
     - memories ahead of the mean at SS
     - outcome
   * - 1
     - memory gates beside their memories behind the memory taps
       (``CTS_MEMORY_GATES``), the register gates of 2.1 as 2.0 taps gates
     - 356.7 ps
     - not reported
     - not reported
     - the stage stopped when it marked a gate's output net, which it
       looked for under a buffer's pin name; the 19 register gates hung on
       the port's own net (4) or the root's (15), and their load slowed the
       whole trunk
   * - 2
     - gates kept off the port's net (``CTS_GATES_OFF_PORT``), the net fix
     - 308.4 ps
     - not reported
     - not reported
     - the scan restitch stopped at a pair of inverters that placement had
       put on ``scan_in[2]``; gate branches of 140 to 193 ps
   * - 3
     - the restitch follows inverter pairs; every core gate an SLVT
       ``ICGx4`` at the centre of its registers (``CTS_GATE_CELL``)
     - 281.3 ps
     - 278.8 ps, 24.6 ps
     - 35.5 to 68.6 ps
     - gate branches fell to 83 to 130 ps; leaf ``clk_trunk_1_14`` set the
       target 9.7 ps above the next branch
   * - 4
     - late leaves fed from an earlier trunk net (``CTS_RETAP_LEAVES``)
     - 272.7 ps
     - 271.8 ps, 20.5 ps
     - 3.9 to 68.6 ps
     - the north-east leaves moved to the root's net; the half and quarter
       banks' taps, still on the north-east trunk node, fell to 4 to 11 ps
       ahead
   * - 5
     - as run 4, with the leaf buffer sized and late memory taps moved after
       the first padding
     - 266.3 ps
     - 278.7 ps, 37.0 ps
     - 12.1 to 44.7 ps
     - the moved taps loaded the root after the branches had been padded,
       so every branch came out 12 ps past the target
   * - 6
     - late memory taps moved before the target is taken, to any trunk net
     - 289.9 ps
     - not reported
     - not reported
     - six taps on the root's net made the root slow, and the north-east
       leaves on it set the target
   * - 7
     - late memory taps moved before the target is taken, to the trunk's
       first level only
     - 268.4 ps with 62 delay buffers
     - 266.2 ps, 18.9 ps
     - 12.1 to 35.7 ps
     - kept
