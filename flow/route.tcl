# Awka-AME detailed route

set ::clock_tree_built 1
source flow/load.tcl
source flow/clock_report.tcl
source flow/stage_report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set results $::env(RESULTS_DIR)

# Route along the global routes that the database holds
detailed_route -output_drc $results/route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Fill every gap in the rows and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
source flow/supply.tcl
check_placement -verbose

# Count what the router's checker still finds
drt::check_drc -output_file $results/route_check.rpt

# Save the layout before extraction, which drops the router's patches
write_db $results/route.odb
write_def $results/route.def

# Time on extracted wires, which the timer sees only once the SPEF is read back
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_clock_trees route
report_stage route
report_wire_length -detailed_route -summary
