# Awka-AME release 2.2: flow settings over those of release 2.1

include lp/settings.mk

# Design
AME_BUILD = build/ame_1200_lp

# Hand-off views
VIEWS_DIR = views/2.2

# Pictures: the layout of 2.2 stands with its records
README_PICTURE = runs/layout_2_2.png

# Clock tree: the north-east corner, the reference loader's registers in the channels between the
# half and quarter banks with the window fetch's half and quarter stores, gets a trunk node of its
# own at the centre of the loader's registers there. Hung on the root's net, its leaf and gates
# took 62 to 70 ps of wire at both corners, so the registers' mean at FF came out 7 ps later than
# 1.x's. The memory branch starts from a BUFx12, which brings the memories 5 ps earlier at SS and
# 2 ps at FF for 0.8 ps more on the registers.
export CTS_TRUNK_NODES = {north_east u_ref_loader.* 127 85 220 149}
export CTS_MEMORY_ROOT_CELL = BUFx12_ASAP7_75t_L

# Hand-off views: the models and the flat reports time each input of a gate alone, as sign-off
# does, and mode shift gets views of its own. Both model checks hold every port to 5 ps.
HANDOFF_MODEL_FIX = 1
HANDOFF_SHIFT_VIEWS = 1
HANDOFF_MODEL_CHECK = $(HANDOFF_DIR)/model_check.txt

# Post-route stages: the router's power recovery took its change back on 2.1 and on 2.2, so it is
# off. In its place the buffers and inverters that the repairs added for setup go one size down,
# by 35 um2, in a stage of its own ahead of the hold stages, which time the ports at FF as
# sign-off does and mend what it takes below the hold margin. The far memories' smaller lead at
# FF took 60 more hold buffers than 2.1, and with them the routed layout stood 0.05% over the 53%
# utilisation limit.
ECO_RECOVER_POWER =
ECO_RECOVER_AREA = 35

# The hold stages read the sign-off constraints after the extracted parasitics, so that each port
# budget counts from the register that sign-off takes. Read before them, the budgets of the
# reference loader's inputs counted from another register, and the stages saw +4.9 ps of hold at
# FF where sign-off's timing reads -0.7 ps (ref_data[15] to u_ref_loader.beat_count[5]).
HOLD_SDC_AFTER_PARASITICS = 1
