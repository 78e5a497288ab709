# Awka-AME release 3.0: flow settings over those of release 2.2

include lp/settings_2_2.mk

# Design
AME_BUILD = build/ame_compact
AME_RTL = $(sort $(wildcard $(AME_BUILD)/src/rtl/*.sv))

# Floorplan: the outline follows the rule of 1.0 from the scan netlist, with the growth to the
# routed layout that 2.2 measured at 833 ps in place of 12%. From the scan netlist to the final
# layout of 2.2 the standard cells (spares included, taps and fill aside) went from 7,600.4 to
# 8,226.4 um2. On the 2.2 netlist this allowance gives 2.2's own outline, which routed at 52.94%.
# The sides are rounded up to the grid. The outline was fixed at RTL freeze from the scan netlist
# of that commit, 7,048.6 um2, and stays fixed.
export CORE_SIZE = 217.620 145.260
export CELL_GROWTH_UM2 = 626

# Floorplan: every pin keeps the edge, order, layer and shape of the 1.0 abstract and is spread
# over the new edges. Placed afresh by the placer on the smaller outline, the pins came out in
# another order on all four edges. The scan pins stay where the spread puts them, since moving
# them to the chain ends would break the south edge's order.
export FLOORPLAN_PINS_SPREAD = 1

# Clock tree: 2.2's node box in microns does not carry over. The north-east node takes its box from
# the placement, east of the second window pair's west bank and above the memory row.
CTS_TRUNK_NODES =
unexport CTS_TRUNK_NODES
export CTS_TRUNK_NODE_QUERY = {north_east u_ref_loader.* u_win_bank2.u_macro}

# Clock tree: the branches are balanced to at least this target at SS, so that the port
# registers' mean lands near 1.x's 256.9 ps at SS and 160.7 ps at FF. The delay buffers come in
# steps of about 23 ps, so the registers' mean does not follow the target step for step, and its
# fall from the tree to the route varied by 2 ps between runs. On the netlist without the loader's
# interlock, 262.3 ps routed the mean 2.9 ps under 1.x at SS and 0.5 ps under at FF, 264.0 ps
# 2.1 and 2.6 ps over, and 263.0 ps 1.4 ps under and 0.4 ps over.
export CTS_BALANCE_TARGET = clk 263.0

# Clock tree: the ends of the cost loop stay on one leaf. Cut by the halving over seven leaves,
# the best-vector registers took a leaf that balancing left 16 ps earlier than the running cost's.
export CTS_LEAF_GROUPS = clk {u_datapath.u_sad_cost.running* u_datapath.u_sad_cost.best_*}

# Clock tree: the gates leave the port's net for their nearest trunk nets before the leaves are
# timed, and each gate then takes the nearest net that reaches its registers by the target. With
# the gates still on the port's net, the root's net read 127 ps against 37 ps, the gates aimed at
# 332.5 ps, and all six loader gates went to one net 115 to 162 um east of them. The loader's FIFO
# gate then set the balance at 280.1 ps, 17.8 ps over the target.
export CTS_PARK_GATES = clk

# Timing: every stage's timer takes each input of a gate alone, as sign-off does, so that the
# repairs see the slack that sign-off will
FLOW_SEPARATE_INPUTS = 1

# Hand-off views
VIEWS_DIR = views/3.0

# Pictures: the README shows the released layout of 3.0, and the first pass's stays with its records
README_PICTURE = doc/layout.png

# Post-route stages: each times its input on parasitics extracted from its DEF as sign-off extracts
# them. The router's own extraction read the quarter bank's gated write clock 3.8 ps earlier at FF
# than sign-off's, from the capacitance and the pieces of the memory trunk's long M7 and M6 wires
# and of the gate's short net into the macro pin, and over every hold end of both modes at FF it
# read up to 8.7 ps more slack than sign-off (runs/hold_margin_3_0.rst).
ECO_SIGNOFF_PARASITICS = 1

# Post-route hold stages: on those parasitics the router's timer read up to 3.02 ps more hold
# slack than sign-off's over every end of both modes at FF, in mode shift, on the layout with the
# status crossing mended (1.25 ps on the layout before it). The margin keeps 1.0 ps over that for
# the timing models and about 0.5 ps for the change that the margin itself makes. make
# compact-hold-margin measures the difference again on the final layout and fails when this
# margin no longer covers it.
HOLD_STAGE_MARGIN = 4.5

# Post-route area recovery: no inverter or buffer goes a size down where that leaves its own
# setup slack under four times the recovery margin. Held only to the worst slack of the layout,
# the recovery took the cost loop from +53.7 to +8.1 ps on the flow's extraction.
ECO_RECOVER_AREA_FLOOR = 40
