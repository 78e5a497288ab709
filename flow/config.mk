# Awka-AME flow settings

# Design
export DESIGN_NAME = ame_top
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES = 8

# Libraries in LVT and SLVT at three corners, memories last
LIB_NLDM = $(PLATFORM_DIR)/lib/NLDM
MEMORIES = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
CELL_FAMILIES = AO INVBUF OA SEQ SIMPLE
CORNER_LIBS = $(foreach vt,LVT SLVT,$(foreach family,$(CELL_FAMILIES),$(wildcard $(LIB_NLDM)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*))) \
              $(LIB_NLDM)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
export SLOW_LIB_FILES = $(call CORNER_LIBS,SS) $(foreach memory,$(MEMORIES),$(LIB_NLDM)/$(memory).lib)
export FAST_LIB_FILES = $(call CORNER_LIBS,FF) $(foreach memory,$(MEMORIES),$(LIB_NLDM)/$(memory).lib)
export TYPICAL_LIB_FILES = $(call CORNER_LIBS,TT) $(foreach memory,$(MEMORIES),$(LIB_NLDM)/$(memory).lib)
export DONT_USE_CELLS = *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
export SDC_FILE = constraints/ame_flow.sdc

# Layout may size scan flops but never picks another kind of flop or gate
export LAYOUT_DONT_USE = *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# Hold repair may use the kit's delay cells, which have views at all three corners. One of them
# stands in for a string of two to four buffers on a path that needs much delay.
export LAYOUT_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Floorplan of a 3:2 core at 53% of cells, taps and memories, sized from the scan netlist and its growth
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 2.16
export CELL_GROWTH = 0.12
export PLACE_SITE = asap7sc7p5t
export MACRO_PLACE_HALO = 2 2
export MACRO_PLACE_CHANNEL = 20 20
export MACRO_CHANNEL_MAX = 36
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25

# Pins on M4 at the side edges and on M5 at the top and bottom
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Signal routing from M2 to M7, above the M1 pins
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid
export PDN_TCL = flow/pdn.tcl

# IR drop, with each memory's array power (mW) added to its Liberty power
export MEMORY_POWER_MW = fakeram_256x128 5.0 fakeram_256x64 3.0 fakeregfile_64x64 1.5
export INPUT_ACTIVITY = 0.1

# Scan
export SCAN_CHAINS = 8
export SCAN_REGISTER_CHAIN = 7

# Placement
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0

# Clock trunks on M5 to M7 from each clock pin, trees under their leaves, and the memories
# tapped ahead of the registers
export CTS_TRUNK_LAYERS = M5-M7
export CTS_WIRE_LAYER = M5
export CTS_CLK_FANOUTS = 4 4
export CTS_REG_CLK_FANOUTS = 1
export CTS_TRUNK_CELLS = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MEMORY_TAP_CELL = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_MAX_SKEW = 20
export CTS_BALANCE_TOLERANCE = 4
export CTS_MEMORY_ADVANCE = 60

# Timing repair after the tree, in ps. The hold margin is derived in the specification
# ("Hold margin") from the measured differences between the flow's hold, sign-off's and the
# hand-off model's at FF.
export HOLD_SLACK_MARGIN = 4.4

# Fill after routing
export FILL_CELLS = $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS merge of the kit's cell layouts, with the memories left as empty cells since the kit
# has no layout for them
export GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt

# Scan shift constraints, for a second hold repair on the global routes, with the same margin
export SHIFT_SDC_FILE = constraints/ame_shift.sdc
export SHIFT_HOLD_SLACK_MARGIN = $(HOLD_SLACK_MARGIN)
