# Awka-AME clock insertion check

set layout $::env(INSERTION_DEF)
set limit $::env(INSERTION_LIMIT_PS)
set shown 10

proc fail {text} {
    puts "insertion: FAIL, $text"
    exit 1
}

# Read the kit, the memories and the slow corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_def $layout
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]

# Annotate the routed parasitics where there are some, else estimate them from placement
if {$::env(INSERTION_SPEF) ne ""} {
    read_spef $::env(INSERTION_SPEF)
    set parasitics "extracted, $::env(INSERTION_SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set parasitics "estimated from placement with the platform's wire RC"

    # Take the clock tree's own wire layer, which the tree was built for and will be routed on
    if {[info exists ::env(CTS_WIRE_LAYER)] && $::env(CTS_WIRE_LAYER) ne ""} {
        set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
        append parasitics ", clock wires as $::env(CTS_WIRE_LAYER)"
    }
    estimate_parasitics -placement
}
puts "insertion: $layout at SS, parasitics $parasitics"

# Follow a clock net back through buffers, inverters and clock gates to its port. Gives the
# port and whether a buffer or inverter stands on the way, or an empty port for any other source.
proc clock_source {net} {
    set buffered 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $buffered]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set buffered 1
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $buffered]
}

# Gather the clock pins of flops, then of memories, whose write clocks have no register check
set pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
}
if {[llength $pins] == 0} {
    fail "no clock pins in $layout"
}

# Trace each pin to its port, then take its late rising arrival
set bare 0
set spares 0
set records {}
set seen [dict create]
set sources [dict create]
foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "$name is not connected"
    }
    set net_name [$net getName]
    if {![dict exists $sources $net_name]} {
        dict set sources $net_name [clock_source $net]
    }
    lassign [dict get $sources $net_name] clock buffered

    # Leave out a spare flop while its clock is still tied low, until an ECO puts it to use
    if {$clock eq "" && [string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    if {$clock ni {clk reg_clk}} {
        fail "$name is clocked from neither clk nor reg_clk"
    }
    if {!$buffered} {
        incr bare
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "$name has no arrival ($arrival)"
    }
    set kind [expr {[[$inst getMaster] isBlock] ? "memory" : "flop"}]
    lappend records [list $name [[$inst getMaster] getName] $kind $clock $arrival]
}
if {$bare > 0} {
    fail "no clock tree in $layout: $bare of [llength $records] clock pins reach their port through clock gates alone"
}

# Report each clock, then the latest pins of both
set over 0
foreach clock {clk reg_clk} {
    set mine [lsearch -all -inline -index 3 $records $clock]
    if {[llength $mine] == 0} {
        fail "no clock pins on $clock"
    }
    set flops [llength [lsearch -all -index 2 $mine flop]]
    set memories [llength [lsearch -all -index 2 $mine memory]]
    set sorted [lsort -real -index 4 $mine]
    set total 0.0
    foreach record $mine {
        set total [expr {$total + [lindex $record 4]}]
        if {[lindex $record 4] > $limit} {
            incr over
        }
    }
    puts [format "insertion: %-7s %5d flop and %2d memory clock pins, min %.1f ps, mean %.1f ps, max %.1f ps" \
        $clock $flops $memories [lindex $sorted 0 4] [expr {$total / [llength $mine]}] [lindex $sorted end 4]]
}
set records [lsort -real -decreasing -index 4 $records]
puts "insertion: latest $shown clock pins"
foreach record [lrange $records 0 $shown-1] {
    lassign $record name master kind clock arrival
    puts [format "insertion:   %7.1f ps  %-7s %-24s %s" $arrival $clock $master $name]
}

set latest [lindex $records 0 4]
if {$over > 0} {
    puts [format "insertion: FAIL, %d of %d clock pins over %g ps, latest %.1f ps" $over [llength $records] $limit $latest]
    exit 1
}
puts [format "insertion: PASS, %d clock pins, latest %.1f ps, limit %g ps, %d unused spare flops left out" \
    [llength $records] $latest $limit $spares]
