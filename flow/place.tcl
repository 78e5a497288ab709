# Awka-AME placement

source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep each memory's registers beside its pins
source flow/bank_regions.tcl

# Place once for the scan order
global_placement -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl
write_db $::env(RESULTS_DIR)/stitched.odb

# Buffer the ports, then place again for timing and routes from where the cells stand
buffer_ports
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Repair slew, load and fanout, scan_en among them, then setup at ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# Legalise, then add the spare cells
detailed_placement
source flow/spares.tcl
optimize_mirroring
check_placement -verbose
source flow/supply.tcl

# Report
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $::env(RESULTS_DIR)/place_paths.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 40 -format end > $::env(RESULTS_DIR)/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/place_limits.rpt

# Count cells, flops and the SLVT share, taps and memories aside
set block [ord::get_db_block]
set cells 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        incr flops
    }
}
puts [format "place: %d cells, %d flops, %.1f%% SLVT" $cells $flops [expr {100.0 * $slvt / $cells}]]

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
