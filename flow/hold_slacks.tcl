# Awka-AME hold slack of every endpoint

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
source flow/handoff_load.tcl
set_propagated_clock [all_clocks]

# Write the hold slack (ps) of every timed endpoint
set output [open $::env(HOLD_SLACKS) w]
set count 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
        puts $output [format "%s\t%.4f" [get_full_name $pin] $slack]
        incr count
    }
}
close $output
if {$count == 0} {
    puts "hold_slacks: FAIL, no endpoint has a hold slack"
    exit 1
}
puts "hold_slacks: $count endpoints written to $::env(HOLD_SLACKS)"
