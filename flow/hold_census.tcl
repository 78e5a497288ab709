# Awka-AME hold buffer census

# Count the hold buffers of a database by the kind of endpoint that each one delays: the scan
# input of a flop, another register input, a memory input or a port. A buffer that feeds several
# kinds counts once, for the first that it reaches.
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

proc hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Walk back through hold buffers to the cell or port that starts the path
proc path_start {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![hold_buffer $driver]} {
            if {$driver ne "" && [string match input* [$driver getName]]} {
                return port
            }
            return cell
        }
        set net [[$driver findITerm A] getNet]
    }
    return cell
}

# Walk forward through hold buffers to the pins that end the path
proc path_ends {net} {
    set kinds {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} {
            lappend kinds port
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[hold_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$master isBlock]} {
                lappend kinds memory
            } elseif {[string match output* [$inst getName]]} {
                lappend kinds port
            } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                lappend kinds scan
            } else {
                lappend kinds register
            }
        }
    }
    return $kinds
}

set counts [dict create scan 0 register 0 memory 0 port 0]
set total 0
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
        continue
    }
    incr total
    set start [path_start [[$inst findITerm A] getNet]]
    set ends [path_ends [[$inst findITerm Y] getNet]]
    if {$start eq "port" || "port" in $ends} {
        set kind port
    } elseif {"scan" in $ends} {
        set kind scan
    } elseif {"memory" in $ends} {
        set kind memory
    } else {
        set kind register
    }
    dict incr counts $kind
}
puts "census: $::env(CENSUS_STAGE) $total hold buffers, [join [lmap {kind count} $counts {list $kind $count}] {, }]"

# Count the hold endpoints under a margin by class, on a database timed by placement estimates
if {[info exists ::env(CENSUS_MARGIN)]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set margin $::env(CENSUS_MARGIN)
    set counts [dict create scan 0 register 0 memory 0 port 0]
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1 -scene fast]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set end_name [get_full_name $end]
        if {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]]} {
            set kind port
        } elseif {[llength [get_ports -quiet $end_name]]} {
            set kind port
        } elseif {[string match */SI $end_name]} {
            set kind scan
        } elseif {[[[[ord::get_db_block] findInst [get_full_name [get_property $end instance]]] getMaster] isBlock]} {
            set kind memory
        } else {
            set kind register
        }
        dict incr counts $kind
    }
    puts "census: $::env(CENSUS_STAGE) [llength $paths] hold endpoints under $margin ps at FF,\
          [join [lmap {kind count} $counts {list $kind $count}] {, }]"
}
