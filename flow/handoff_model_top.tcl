# Awka-AME block timed through its view

source flow/handoff_ports.tcl

# Read the corner's libraries, for the input drivers, and the block's view of that corner
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_liberty -corner $corner $::env(HANDOFF_LIB)

# Place the block alone in a top of the same ports, under the block constraints
read_verilog tests/cases/model_top.v
link_design model_top
set_thread_count $::env(NUM_CORES)

# Keep the derates of the block constraints. The view's delay arcs hold none, and its check
# arcs, which already hold the block's, get no check derate from these constraints.
read_sdc $::env(HANDOFF_BLOCK_SDC)

write_text $::env(HANDOFF_PORTS) [port_table]
puts "handoff: wrote $::env(HANDOFF_PORTS)"
