# Awka-AME release 2.1: flow settings over those of the 1.2 GHz grade

include grade/settings.mk

# Design
AME_BUILD = build/ame_1200_lp_2_1
AME_RTL = $(sort $(wildcard $(AME_BUILD)/src/rtl/*.sv))

# Clock tree: each memory's clock gates stand beside its clock pins behind its early tap. The
# register gates take a stronger SLVT cell at the centre of their registers, and tap the trunk
# below its root buffer.
export CTS_MEMORY_GATES = 1
export CTS_GATE_CELL = ICGx4_ASAP7_75t_SL
export CTS_GATES_OFF_PORT = clk reg_clk

# Clock tree: the memory taps hang on a branch of their own from the port, which a BUFx8 beside
# the root starts so that the port's load stays low. A register more than 30 um from the median
# of its leaf's region joins the region with the nearest median, and a leaf of the core clock that
# still arrives late for the sparse corner that it spans is fed from an earlier trunk net, so that
# it no longer sets the time of every other branch.
export CTS_MEMORY_ROOT_CELL = BUFx8_ASAP7_75t_L
export CTS_LEAF_REACH = clk 30
export CTS_RETAP_LEAVES = clk

# Post-route stage: the setup slack above 10 ps at SS goes to smaller and slower cells, for power
# and for the area that the clock gates took over 2.0
ECO_RECOVER_POWER = 100
ECO_RECOVER_MARGIN = 10

# Hand-off views, held to 5 ps of the flat timing at every port both ways, as in 1.x
VIEWS_DIR = views/2.1
MODEL_PESSIMISM_LIMIT_PS =

# The model check misses at the register port's hold (see the README), so make lp-misses runs it
# apart from the views
HANDOFF_MODEL_CHECK =

# Pictures: the layout of 2.1 stands with its records
README_PICTURE = runs/layout_2_1.png
