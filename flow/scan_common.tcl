# Awka-AME scan procedures

# Find the flops behind a D pin, through a few cells of logic but not through memories
proc cone_flops {inst} {
    set found {}
    set seen [dict create]
    set queue [list [[$inst findITerm D] getNet]]
    while {[llength $queue] && [dict size $seen] < 32} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || [dict exists $seen [$driver getName]]} {
                continue
            }
            dict set seen [$driver getName] 1
            set master [$driver getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$driver findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
                lappend found $driver
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    return $found
}

# Sort the scan flops by the clock port at the root of their clock
proc scan_flops_by_clock {} {
    set by_clock [dict create clk {} reg_clk {}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [clock_root $inst]
        if {![dict exists $by_clock $root]} {
            error "scan: [$inst getName] is clocked from '$root', neither clk nor reg_clk"
        }
        dict lappend by_clock $root $inst
    }
    return $by_clock
}

# Mark the flops that take data from the other clock, the first stages of the synchronisers
# among them
proc first_stages {by_clock} {
    set first_stage [dict create]
    foreach root {clk reg_clk} {
        foreach inst [dict get $by_clock $root] {
            foreach source [cone_flops $inst] {
                if {[clock_root $source] ni [list $root ""]} {
                    dict set first_stage [$inst getName] 1
                }
            }
        }
    }
    return $first_stage
}

# Move the last flop that is no first stage to the end of a chain
proc end_off_first_stage {flops first_stage} {
    set last [expr {[llength $flops] - 1}]
    if {![dict exists $first_stage [[lindex $flops $last] getName]]} {
        return $flops
    }
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        if {![dict exists $first_stage [[lindex $flops $i] getName]]} {
            return [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
        }
    }
    error "scan: every flop of a chain is a synchroniser's first stage"
}

# Remove a cell that nothing reads, then the cells that fed only it
proc remove_if_unread {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend inputs [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set drivers {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            } elseif {[$term isOutputSignal]} {
                lappend drivers $term
            }
        }
        if {$loads == 0} {
            foreach term $drivers {
                set cell [$term getInst]
                $term disconnect
                remove_if_unread $cell
            }
            odb::dbNet_destroy $net
        }
    }
}

# Free a scan output of the cells that held it low
proc release_output {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_if_unread $driver
        }
    }
}

# Find the place on the south edge nearest x that keeps four tracks from every other pin there
proc free_south_x {x name} {
    set block [ord::get_db_block]
    set pitch [[[[ord::get_db] getTech] findLayer $::env(IO_PLACER_V)] getPitch]
    set die_y0 [[$block getDieArea] yMin]
    set taken {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $name} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[$box yMin] == $die_y0} {
                lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    for {set step 0} {$step < 1000} {incr step} {
        foreach candidate [list [expr {$x + $step * $pitch}] [expr {$x - $step * $pitch}]] {
            set clear 1
            foreach other $taken {
                if {abs($candidate - $other) < 4 * $pitch} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    error "scan: no free place on the south edge near [ord::dbu_to_microns $x] um for $name"
}
