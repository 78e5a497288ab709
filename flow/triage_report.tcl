# Awka-AME timing triage reports

# Give the corners that the session has loaded, slow first
proc loaded_scenes {} {
    return [lmap scene {slow fast} {expr {[sta::find_scene $scene] eq "NULL" ? [continue] : $scene}}]
}

# Write the path reports that scripts/timing_triage.py reads. The endpoint lists take one path
# an endpoint in the full format, since its header names both clocks, which the JSON format
# leaves out on set_max_delay paths.
proc write_triage_reports {stage} {
    set results $::env(RESULTS_DIR)
    set slow [lindex [loaded_scenes] 0]
    set fast [lindex [loaded_scenes] end]

    # Worst setup endpoints of every path group at the slow corner, or the one loaded
    report_checks -path_delay max -sort_by_slack -group_path_count 300 -endpoint_path_count 1 \
        -format full -scene $slow > $results/${stage}_triage_setup.rpt

    # Worst hold endpoints of every path group at the fast corner, or the one loaded
    report_checks -path_delay min -sort_by_slack -group_path_count 300 -endpoint_path_count 1 \
        -format full -scene $fast > $results/${stage}_triage_hold.rpt

    # Worst setup paths with their clock trees. Each group gives three, so the three worst of
    # the block are among them wherever they lie.
    report_checks -path_delay max -sort_by_slack -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -scene $slow > $results/${stage}_triage_worst.rpt
}
