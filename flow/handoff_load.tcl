# Awka-AME routed netlist at one corner

# Read the corner's libraries alone, so that every figure of a view or report comes from that
# corner. With both loaded, the fast view took the slow corner's minimum period.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}

# Read the routed netlist and its extracted wires ahead of the constraints, so that the port
# budgets count from the clock arrival on the extracted wires
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)

# Apply the timer settings that a release's views ask for. From 2.2 the views and the flat
# reports time a gate whose inputs carry one signal input by input, as sign-off does, because
# the model writer took such a gate faster on early paths than the flat report did.
if {[info exists ::env(HANDOFF_TIMER_SETTINGS)] && $::env(HANDOFF_TIMER_SETTINGS) ne ""} {
    eval $::env(HANDOFF_TIMER_SETTINGS)
    puts "handoff: timer settings '$::env(HANDOFF_TIMER_SETTINGS)'"
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_thread_count $::env(NUM_CORES)
