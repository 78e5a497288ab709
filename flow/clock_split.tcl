# Awka-AME clock path split into wire and cells

source flow/handoff_load.tcl

proc rise_at {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_split: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Walk from a register's clock pin up to the port, adding each net's delay to the wire and each
# driver's delay to the cells
proc split_path {pin} {
    set wire 0.0
    set cells 0.0
    set stages {}
    while 1 {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $drivers]} {
            set wire [expr {$wire + [rise_at $pin]}]
            break
        }
        set driver [lindex $drivers 0]
        set net_delay [expr {[rise_at $pin] - [rise_at $driver]}]
        set cell [get_cells -of_objects $driver]
        set input [get_pins [get_full_name $cell]/[expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]]
        set cell_delay [expr {[rise_at $driver] - [rise_at $input]}]
        set wire [expr {$wire + $net_delay}]
        set cells [expr {$cells + $cell_delay}]
        lappend stages [format "%s %s cell %.1f net %.1f" [get_full_name $cell] [get_property $cell ref_name] $cell_delay $net_delay]
        set pin $input
    }
    return [list $wire $cells [lreverse $stages]]
}

# Split the clock path of the middle register of each group
set channel [open $::env(CLOCK_SPLIT_REPORT) w]
puts $channel [format "%-8s %-64s %8s %8s %8s" corner register total wire cells]
foreach pattern $::env(CLOCK_SPLIT_GROUPS) {
    set pins [lsort [lmap pin [get_pins -quiet $pattern] { get_full_name $pin }]]
    if {![llength $pins]} {
        error "clock_split: no clock pin matches $pattern"
    }
    set pin [lindex $pins [expr {[llength $pins] / 2}]]
    lassign [split_path [get_pins $pin]] wire cells stages
    puts $channel [format "%-8s %-64s %8.1f %8.1f %8.1f" $::env(HANDOFF_VIEW) $pin [expr {$wire + $cells}] $wire $cells]
    foreach stage $stages {
        puts $channel "         $stage"
    }
}
close $channel
puts "clock_split: wrote $::env(CLOCK_SPLIT_REPORT)"
