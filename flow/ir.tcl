# Awka-AME static IR drop

source flow/load.tcl
set block [ord::get_db_block]

# Give M8 and M9 the resistance that sign-off takes, since the kit gives them none
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Toggle the inputs at a fixed share of the clock, for want of a workload trace
set_power_activity -input -activity $::env(INPUT_ACTIVITY)
estimate_parasitics -placement

# Give each memory its Liberty power plus the estimate for its array
set scene [sta::find_scene typical]
set estimates $::env(MEMORY_POWER_MW)
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $estimates $master]} {
        continue
    }
    set name [$inst getName]
    set liberty [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
    set total [expr {$liberty + 1e-3 * [dict get $estimates $master]}]
    set_pdnsim_inst_power -inst $name -power $total -corner typical
    puts [format "ir: %-28s %-18s %.2f mW Liberty, %.2f mW in all" $name $master [expr {1e3 * $liberty}] [expr {1e3 * $total}]]
}
report_power -corner typical

# Feed each rail over its block pins on M9, as the parent does
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner typical -source_type FULL \
        -voltage_file $::env(RESULTS_DIR)/ir_$net.csv -error_file $::env(RESULTS_DIR)/ir_$net.err
}
