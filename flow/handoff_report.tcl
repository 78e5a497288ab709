# Awka-AME timing report

source flow/handoff_ports.tcl
source flow/handoff_load.tcl
set report $::env(HANDOFF_REPORT)
set title "$::env(HANDOFF_VIEW) $::env(HANDOFF_MODE)"

# Summarise setup and hold by clock
set channel [open $report w]
puts $channel "Awka-AME routed layout, $title, with extracted wires"
puts $channel ""
set scene [sta::find_scene $corner]
foreach side {max min} check {setup hold} {
    set worst($check) [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    puts $channel [format "%-6s worst slack %8.2f ps, total negative slack %8.2f ps" $check $worst($check) \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
}
close $channel

# Append the worst paths, the ports against their budgets, and the clock trees
proc append_report {title command} {
    with_output_to_variable text $command
    set channel [open $::report a]
    puts $channel "\n$title\n[string repeat = [string length $title]]\n$text"
    close $channel
}
append_report "Worst setup paths" {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded}
append_report "Worst hold paths" {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded}

set ports [port_table]
append_report "Ports against their budgets (ps)" [list puts $ports]

append_report "Clock insertion" {report_clock_latency -digits 2}
append_report "Clock skew, setup" {report_clock_skew -setup -digits 2}
append_report "Clock skew, hold" {report_clock_skew -hold -digits 2}
if {[info commands mean_clock_arrival] ne ""} {
    set arrivals [lmap clock {clk reg_clk} { format "%s %.2f ps" $clock [mean_clock_arrival $clock] }]
    append_report "Mean clock arrival at the registers" [list puts [join $arrivals \n]]
}

# Keep the clock arrival and the port slacks of the functional mode, for the block constraints
# and the check of the views
if {[info exists ::env(HANDOFF_ARRIVAL)]} {
    write_clock_arrivals $::env(HANDOFF_ARRIVAL) $title
}
if {[info exists ::env(HANDOFF_PORTS)]} {
    write_text $::env(HANDOFF_PORTS) $ports
}
puts "handoff: wrote $report"
puts [format "handoff: %s worst setup slack %.2f ps, hold %.2f ps" $title $worst(setup) $worst(hold)]
