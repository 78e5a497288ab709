# Awka-AME placed netlist

read_db $::env(NETLIST_DB)

# Leave out the taps, which have no logic or Liberty view
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(NETLIST_FILE)
