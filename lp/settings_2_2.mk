# Awka-AME release 2.2: flow settings over those of release 2.1

include lp/settings.mk

# Design
AME_BUILD = build/ame_1200_lp

# Hand-off views
VIEWS_DIR = views/2.2

# Clock tree: the north-east corner, the reference loader's registers in the channels between the
# half and quarter banks with the window fetch's half and quarter stores, gets a trunk node of its
# own at the centre of the loader's registers there. Hung on the root's net, its leaf and gates
# took 62 to 70 ps of wire at both corners, so the registers' mean at FF came out 7 ps later than
# 1.x's. The memory branch starts from a BUFx12, which keeps the memories' lead at FF now that
# the registers arrive earlier there.
export CTS_TRUNK_NODES = {north_east u_ref_loader.* 127 85 220 149}
export CTS_MEMORY_ROOT_CELL = BUFx12_ASAP7_75t_L
