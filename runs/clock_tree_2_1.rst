Release 2.1 clock tree
======================

The first placed layout of 2.1 (``make lp-place``, both RTL patches) was taken
through the clock tree stage thirteen times, each run changing one cause that
the previous run's branch report showed. Runs 8 to 13 followed a review of
run 7's routed layout. Each run started from the same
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
     - routed and signed off for slack (setup +21.1 ps at SS, hold +1.1 ps at
       FF into ``u_win_bank2``); the port registers at 263.6 and 172.4 ps,
       6.7 and 11.7 ps later than 1.x; the memories led by -7.7 to +23.5 ps at
       FF, and hold into two window banks was near zero
   * - 8
     - 32 leaves in place of 16 (``CTS_CLK_FANOUTS`` of 4 8), with and without
       the retap
     - 276.5 and 295.5 ps
     - 274.4 and 294.7 ps
     - not reported
     - worse: the gates' branches and a new late leaf set the target
   * - 9
     - the memory taps on a branch of their own, a BUFx24 beside the root on
       the port's net and a BUFx16f at the centre of the memories; the
       register clock's gates off its port's net too
     - 274.6 ps
     - not reported
     - 47.9 ps at ``u_win_bank3``
     - the second BUFx24 on the port's net slowed the whole trunk by about
       8 ps; the new memory check of the stage stopped it
   * - 10
     - the memory branch fed from the root's net
     - 269.6 ps
     - not reported
     - -10.7 ps
     - thirteen gates on the root's net made it too slow for the memories
   * - 11
     - a BUFx8 or BUFx4 beside the root on the port's net starts the memory
       branch (``CTS_MEMORY_ROOT_CELL``)
     - 271.4 ps (BUFx8)
     - 269.7 ps, 16.6 ps
     - 45.3 to 68.7 ps at SS, 28.9 to 49.9 ps at FF
     - the memories' lead of 2.0 is back; the north-east leaf
       ``clk_trunk_1_14``, a strip of 78 um with a few registers 60 um
       away, had a tree of three levels and 107.6 ps
   * - 12
     - a register more than 30 or 45 um from its leaf region's median joins
       the region with the nearest median (``CTS_LEAF_REACH``); a stronger
       memory trunk buffer; two memory trunk buffers
     - 264.0 and 266.1 ps
     - not reported
     - 36.6 to 39.6 ps at the quarter banks
     - 311 registers moved at 30 um and the south-east leaf fell out of the
       top five; the stronger and the second trunk buffer only delayed the
       far taps
   * - 13
     - run 12 at 30 um with the BUFx8 of run 11, and the stage stops where a
       memory leads by less than half the 60 ps advance
     - 264.0 ps with 66 delay buffers
     - 259.4 ps, 22.2 ps
     - 40.1 to 63.0 ps
     - kept: the layout of 2.1

Run 13 routed with no overflow and no router violation. After routing the
``clk`` registers' mean arrival was 257.1 ps at SS and 168.4 ps at FF, against
258.0 and 160.9 ps in 1.0 and 288.7 and 180.8 ps in 2.0, and the hand-off
timing put the mean arrival at the port registers at 255.9 ps at SS and
167.9 ps at FF, against 256.9 and 160.7 ps in 1.x. SS is within the 5 ps of
the target and FF misses it by 2.2 ps.

What limits FF: the tree's delay at FF is a larger share of wire than in 1.0
(the ratio of SS to FF insertion is 1.53 against 1.60), because the late
north-east leaf, ``clk_trunk_1_15`` with 241 registers of the reference
loader in the channels between the half and quarter banks, hangs on the
root's net through about 200 um of wire, and the register gates stand at the
centre of their registers, away from the trunk nodes. Every other branch is
delayed to that leaf at SS, so FF follows. The remaining lever is to give
that corner's registers a leaf or a trunk node of their own near them, or to
keep them out of the channels at placement; neither was tried.
