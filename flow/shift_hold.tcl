# Awka-AME hold in scan shift

# The layout constraints time the functional mode with the test pins free, so the scan
# links already get hold repair. Paths that only scan shift times, under its own case
# analysis and port delays, get theirs here, with the shift constraints in SDC_FILE.
set ::clock_tree_built 1
source flow/load.tcl
source flow/stage_report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)

# Repair hold only, on the global routes. Hold repair may take setup slack from paths
# that miss setup in this mode, since those run from ports straight to ports and no
# resizing mends them.
estimate_parasitics -global_routing
repair_hold $::env(SHIFT_HOLD_SLACK_MARGIN) -allow_setup_violations

# Legalise the new buffers and route them
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/groute_congestion.rpt
source flow/supply.tcl

estimate_parasitics -global_routing
report_stage groute_shift

write_db $::env(RESULTS_DIR)/groute.odb
write_def $::env(RESULTS_DIR)/groute.def
