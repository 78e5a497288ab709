# Awka-AME port budgets and slacks

namespace eval port_budget {
    variable delays {}
}

# Record the delay that the constraints give each port, as they set it
proc port_budget::record {command arguments} {
    variable delays
    set sides {}
    set values {}
    set skip 0
    foreach argument $arguments {
        if {$skip} {
            set skip 0
        } elseif {$argument in {-clock -reference_pin}} {
            set skip 1
        } elseif {$argument in {-max -min}} {
            lappend sides [string range $argument 1 end]
        } elseif {![string match -* $argument]} {
            lappend values $argument
        }
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    lassign $values delay ports
    foreach port [get_ports $ports] {
        foreach side $sides {
            dict set delays [get_full_name $port] $side [format %.3f $delay]
        }
    }
}

# Wrap the port delay commands, so that the reports can list each port's budget
foreach command {set_input_delay set_output_delay} {
    rename $command port_budget::$command
    proc $command {args} "port_budget::record $command \$args; uplevel 1 \[list port_budget::$command {*}\$args\]"
}

proc port_budget::slack {port side} {
    set slack [get_property $port slack_$side]
    if {$slack eq "INF" || abs($slack) > 1e20} {
        return -
    }
    return [format %.2f $slack]
}

# Give the common clock path that an output's worst path shares with the reference register of
# its budget. Flat timing credits it, and a view can't, as the register lies inside the block.
proc port_budget::crpr {port side} {
    if {[get_property $port direction] ne "output"} {
        return 0.00
    }
    with_output_to_variable text [list report_checks -to $port -path_delay $side -format full_clock_expanded -digits 3]
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        return 0.00
    }
    return [format %.2f [expr {abs($credit)}]]
}

# List every timed port with its budgets, its worst setup and hold slack and their common path
# credit, in ps
proc port_table {} {
    set lines [list [format "%-16s %-6s %9s %9s %9s %9s %9s %9s" port side budget_max budget_min setup hold \
        setup_crpr hold_crpr]]
    foreach port [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]] {
        set object [get_ports $port]
        set setup [port_budget::slack $object max]
        set hold [port_budget::slack $object min]
        if {$setup eq "-" && $hold eq "-"} {
            continue
        }
        set budget [expr {[dict exists $port_budget::delays $port] ? [dict get $port_budget::delays $port] : {}}]
        set budget_max [expr {[dict exists $budget max] ? [dict get $budget max] : "-"}]
        set budget_min [expr {[dict exists $budget min] ? [dict get $budget min] : "-"}]
        lappend lines [format "%-16s %-6s %9s %9s %9s %9s %9s %9s" $port [get_property $object direction] \
            $budget_max $budget_min $setup $hold [port_budget::crpr $object max] [port_budget::crpr $object min]]
    }
    return [join $lines \n]
}

proc write_text {file text} {
    set channel [open $file w]
    puts $channel $text
    close $channel
}

# Write the clock arrival at the port registers, the mean and the early and late arrival at the
# register nearest it, which is the reference of the port budgets
proc write_clock_arrivals {file title} {
    set channel [open $file w]
    foreach clock {clk reg_clk} {
        set reference [lindex [at_mean_arrival $clock] end]
        with_output_to_variable text [list report_arrival -digits 3 $reference]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "handoff: no rising arrival of $clock at [get_full_name $reference]"
        }
        set mean [format %.3f [mean_clock_arrival $clock]]
        puts "handoff: $title $clock arrival at the port registers, mean $mean ps, early $early, late $late at [get_full_name $reference]"
        puts $channel "$clock $mean $early $late [get_full_name $reference]"
    }
    close $channel
}
