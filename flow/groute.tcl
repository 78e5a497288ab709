# Awka-AME global route

set ::clock_tree_built 1
source flow/load.tcl
source flow/clock_report.tcl
source flow/stage_report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set results $::env(RESULTS_DIR)

# Route, and stop on overflow
global_route -congestion_report_file $results/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_before_repair

# Repair setup, then hold, on the routed wires
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
# GROUTE_HOLD_REPAIR=0 leaves the hold repair out, to make a layout that misses hold for
# trying the ECO stage
if {![info exists ::env(GROUTE_HOLD_REPAIR)] || $::env(GROUTE_HOLD_REPAIR)} {
    repair_hold $::env(HOLD_SLACK_MARGIN)
}

# Legalise what the repair moved, and route it again
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/groute_congestion.rpt
source flow/supply.tcl

# Check antennas. The kit's LEF states no antenna rules, so the check finds none and no
# net gets a diode.
check_antennas -report_file $results/groute_antenna.rpt

# Report
estimate_parasitics -global_routing
report_clock_trees groute
report_stage groute
report_wire_length -global_route -summary

write_db $results/groute.odb
write_def $results/groute.def
