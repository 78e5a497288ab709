# Placed design checks

# Fail on any constraint object that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::strict_COMMAND {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
            error "check: COMMAND $args matches nothing"
        }
        return $found
    }]
}
source flow/load.tcl
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::strict_$command ::$command
}
puts "check: every constraint matches an object"

# Fail on an illegal or overlapping instance
check_placement -verbose
puts "check: placement legal"

# Fail on a supply net that is not in one piece
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "check: supply nets connected"

# Fail on an unconstrained endpoint. OpenSTA lists an endpoint that only a
# set_max_delay bounds (a reset synchroniser's first stage) as unconstrained,
# so an endpoint counts as constrained when a path to it has a finite slack.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set report [sta::redirect_string_end]
set unconstrained 0
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} {
        continue
    }
    set endpoint [get_ports -quiet $name]
    if {[llength $endpoint] == 0} {
        set endpoint [get_pins -quiet $name]
    }
    set bounded 0
    if {![catch {find_timing_paths -to $endpoint -path_delay max} paths]} {
        foreach path $paths {
            if {[$path slack] < 1e29} {
                set bounded 1
            }
        }
    }
    if {$bounded} {
        puts "check: $name bounded by a maximum delay"
    } else {
        puts "check: $name unconstrained"
        incr unconstrained
    }
}
if {$unconstrained > 0} {
    error "check: $unconstrained unconstrained endpoints"
}
puts "check: no unconstrained endpoint"
