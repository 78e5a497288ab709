# Awka-AME 1.2 GHz grade: flow settings over those of release 1.0

# Design
AME_BUILD = build/ame_1200
AME_RTL = $(sort $(wildcard $(AME_BUILD)/src/rtl/*.sv))

# Constraints at 833 ps
CONSTRAINTS_DIR = constraints/ame_1200
export SDC_FILE = $(CONSTRAINTS_DIR)/ame_flow.sdc
export SHIFT_SDC_FILE = $(CONSTRAINTS_DIR)/ame_shift.sdc

# Floorplan: the outline and memory places of release 1.0, and every pin as its committed abstract
# has it, the scan pins where its chains left them
export CORE_SIZE = 220.860 147.420
export FLOORPLAN_PINS_LEF = views/ame_top.lef
export SCAN_PINS_FIXED = 1

# IR drop: memory power scaled with the clock, 1.2 / 1.06
export MEMORY_POWER_MW = fakeram_256x128 5.66 fakeram_256x64 3.40 fakeregfile_64x64 1.70

# Own checks: utilisation at most 53% in the 1.0 outline, on the placed and the routed layouts
export UTILISATION_LIMIT = 53

# Hand-off views
VIEWS_DIR = views/2.0

# Post-route repair: hold at FF alone in scan shift, then in functional mode, then the stage of
# 1.0 on the result at both corners
GRADE_HOLD_STAGES = shift func
ECO_INPUT = $(AME_BUILD)/hold_func.odb

# Pictures: the README shows the layout of the grade
README_PICTURE = doc/layout.png

# Timing views: the block constraints count the port budgets from the mean arrival at the port
# registers, which in the grade lies up to 10.3 ps from the reference register that sign-off
# takes (reg_addr hold at SS), so a view may read that much less slack than the flat timing.
# A view that reads more slack is still held to 5 ps.
MODEL_PESSIMISM_LIMIT_PS = 12
