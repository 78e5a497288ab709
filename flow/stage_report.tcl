# Awka-AME stage report

source flow/triage_report.tcl

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Count cells, the SLVT share and the utilisation, fillers aside
proc cell_counts {} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [[$block getCoreArea] area]
    return [list $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $area / $core}]]
}

# Print the slacks at the loaded corners and the cell counts, and write the worst paths. A session
# with one corner reports setup and hold at that corner.
proc report_stage {stage} {
    set figures {}
    foreach scene [loaded_scenes] {
        set corner [sta::find_scene $scene]
        lappend figures "$scene setup [ps [sta::worst_slack_scene $corner max]] tns [ps [sta::total_negative_slack_scene_cmd $corner max]]"
        lappend figures "hold [ps [sta::worst_slack_scene $corner min]] tns [ps [sta::total_negative_slack_scene_cmd $corner min]]"
    }
    lassign [cell_counts] cells slvt utilisation
    puts "$stage: [join $figures {, }] ps"
    puts [format "%s: %d cells, %.1f%% SLVT, %.1f%% utilisation" $stage $cells $slvt $utilisation]
    report_design_area

    set results $::env(RESULTS_DIR)
    set slow [lindex [loaded_scenes] 0]
    set fast [lindex [loaded_scenes] end]
    report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -scene $slow \
        -fields {slew cap input_pins fanout} > $results/${stage}_paths.rpt
    report_checks -path_delay max -sort_by_slack -group_path_count 50 -format end -scene $slow > $results/${stage}_endpoints.rpt
    report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -scene $fast \
        -fields {slew cap input_pins fanout} > $results/${stage}_hold_paths.rpt
    report_checks -path_delay min -sort_by_slack -group_path_count 50 -format end > $results/${stage}_hold_endpoints.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${stage}_limits.rpt
    write_triage_reports $stage
}
