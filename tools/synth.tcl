# Awka-AME synthesis

set results [lindex $argv 0]
set sources [lrange $argv 1 end]

# Read the slow corner, whose first library sets the units, with the memories last
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}

# Read the layers and cells for the wire estimate
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)

set_thread_count $::env(NUM_CORES)

# Bar RVT, the kit's crowded small cells, scan flops and every flop without a scan twin
set_dont_use $::env(DONT_USE_CELLS)

# Keep registers by name and polarity, for the proofs after layout
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units apart only for a trial that counts cells by unit
if {[info exists ::env(SYNTH_HIERARCHICAL)] && $::env(SYNTH_HIERARCHICAL)} {
    set_keep_hierarchy -all
}

# Pass the top parameters, given as name and value pairs such as LANES 4
set parameters {}
if {[info exists ::env(VERILOG_TOP_PARAMS)]} {
    foreach {name value} $::env(VERILOG_TOP_PARAMS) {
        lappend parameters -parameter $name=$value
    }
}

read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$sources
link_design

# Keep every instantiated clock gate, also one that is always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
puts "synthesis: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort high

report_results
report_cell_usage > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
report_checks -path_count 20 > $results/synth_paths.txt
write_netlist $results/synth.v
