# Awka-AME design loading

# Read the kit and the memories
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# Read the corners, slow and fast unless a step names others, the first leading the repairs
set corners {slow fast}
if {[info exists ::env(LOAD_CORNERS)]} {
    set corners $::env(LOAD_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}

# Read the netlist or the previous stage
if {[info exists ::env(LOAD_NETLIST)]} {
    read_verilog $::env(LOAD_NETLIST)
    link_design $::env(DESIGN_NAME)
} else {
    read_db $::env(LOAD_DB)
}

# Apply the timer settings that a release asks for. From 3.0 every stage times a gate whose
# inputs carry one signal input by input, as sign-off does.
if {[info exists ::env(FLOW_TIMER_SETTINGS)] && $::env(FLOW_TIMER_SETTINGS) ne ""} {
    eval $::env(FLOW_TIMER_SETTINGS)
    puts "load: timer settings '$::env(FLOW_TIMER_SETTINGS)'"
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_thread_count $::env(NUM_CORES)

# Repair hold with the delay cells, which no other repair may use
proc repair_hold {margin args} {
    unset_dont_use $::env(LAYOUT_DELAY_CELLS)
    set options {}
    if {[info exists ::env(PNR_HOLD_OPTIONS)]} {
        set options $::env(PNR_HOLD_OPTIONS)
    }
    repair_timing -hold -hold_margin $margin {*}$options {*}$args
    set_dont_use $::env(LAYOUT_DELAY_CELLS)
}
