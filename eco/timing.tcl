# Release 1.1: timing of the paths that the ECO touches, at one corner and mode

source flow/handoff_load.tcl

# Eight of these run side by side
set_thread_count 2
set output [open $::env(ECO_TIMING_REPORT) w]
set title "$::env(HANDOFF_VIEW) $::env(HANDOFF_MODE)"

proc slack_of {side pins} {
    if {![llength $pins]} {
        return "none"
    }
    set paths [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return "unconstrained"
    }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

proc line {name value} {
    puts $::output [format "%-48s %s" "$::title $name" $value]
}

# Whole layout
set scene [sta::find_scene $corner]
line "setup worst" [format %.2f [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
line "hold worst" [format %.2f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]

# The one-cycle cost loop: running cost and best register, and the abandon decision's registers
set loop [get_pins -quiet {u_datapath.u_sad_cost.running*/D u_datapath.u_sad_cost.best_*/D}]
line "cost loop setup" [slack_of max $loop]
line "cost loop hold" [slack_of min $loop]
set decision [get_pins -quiet {u_datapath.u_sad_cost.dead*/D u_datapath.u_sad_cost.kill_valid*/D u_datapath.u_sad_cost.retire_valid*/D}]
line "abandon registers setup" [slack_of max $decision]
line "abandon registers hold" [slack_of min $decision]

# The new stages and the flops that follow them on the chains
if {[info exists ::env(ECO_STAGES)] && [file exists $::env(ECO_STAGES)]} {
    set file [open $::env(ECO_STAGES)]
    foreach {flop following} [split [string trim [read $file]]] {
        set following [string map {\\ {}} $following]
        line "$flop D setup" [slack_of max [get_pins $flop/D]]
        line "$flop D hold" [slack_of min [get_pins $flop/D]]
        line "$following SI hold" [slack_of min [get_pins $following/SI]]
        foreach pin [list $flop/CLK $following/CLK] {
            set arrival [get_property [get_pins $pin] arrival_max_rise]
            line "$pin arrival" [expr {$arrival eq "-inf" ? "none" : [format %.2f $arrival]}]
        }
    }
    close $file
}

# Limits
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
line "slew, capacitance and fanout violators" [expr {[string trim $limits] eq "" ? 0 : [llength [regexp -all -inline {VIOLATED} $limits]]}]
close $output
