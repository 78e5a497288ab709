# Awka-AME timing ECO

set start [clock seconds]
set ::clock_tree_built 1

# A stage that times the ports as sign-off does reads its constraints once the parasitics are in,
# because a port budget counts from the register that is nearest the mean when they are read
set late_sdc [expr {[info exists ::env(LOAD_SDC_AFTER_PARASITICS)] && $::env(LOAD_SDC_AFTER_PARASITICS) ne ""}]
if {$late_sdc} {
    set sdc_file $::env(SDC_FILE)
    set ::env(SDC_FILE) /dev/null
}
source flow/load.tcl
source flow/clock_report.tcl
source flow/stage_report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set results $::env(RESULTS_DIR)
set output $::env(ECO_OUTPUT)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]

# Give the slack (ps) of every timed endpoint, or of those below a margin
proc endpoint_slacks {min_max {margin inf}} {
    set slacks [dict create]
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_$min_max]
        if {[string is double -strict $slack] && $slack < $margin} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    return $slacks
}

# Give each net's pins and where their cells stand, to find the nets that an edit touches
proc net_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# Sum the routed wire (um)
proc total_wire_length {block} {
    set length 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && ![$net isSpecial]} {
            incr length [$wire getLength]
        }
    }
    return [expr {$length / double([$block getDbUnitsPerMicron])}]
}

# Time the routed layout on extracted wires, or on the parasitics that the stage is given
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
    file copy -force $::env(ECO_PARASITICS) $results/eco_before.spef
} else {
    extract_parasitics -ext_model_file $rules
    write_spef $results/eco_before.spef
}
read_spef $results/eco_before.spef
if {$late_sdc} {
    set ::env(SDC_FILE) $sdc_file
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}
report_stage eco_before
set wire_before [total_wire_length $block]
set area_before [rsz::design_area]

# Find setup and hold below the flow's margins at either corner, and broken limits
set setup_misses [endpoint_slacks max $::env(SETUP_SLACK_MARGIN)]
set hold_misses [endpoint_slacks min $::env(HOLD_SLACK_MARGIN)]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set fanout_misses [sta::max_fanout_violation_count]
puts [format "eco: %d setup and %d hold endpoints below their margins (%s and %s ps), %d slew, %d capacitance and %d fanout limits broken" \
    [dict size $setup_misses] [dict size $hold_misses] $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) \
    $slew_misses $capacitance_misses $fanout_misses]

# Leave the layout alone when nothing misses and no power or area is to be recovered. The database
# is copied, because writing it again gives a file that differs from the input in its bytes.
set recover [expr {[info exists ::env(ECO_RECOVER_POWER)] && $::env(ECO_RECOVER_POWER) ne "" ? $::env(ECO_RECOVER_POWER) : 0}]
set recover_area [expr {[info exists ::env(ECO_RECOVER_AREA)] && $::env(ECO_RECOVER_AREA) ne "" ? $::env(ECO_RECOVER_AREA) : 0}]
if {[dict size $setup_misses] + [dict size $hold_misses] + $slew_misses + $capacitance_misses + $fanout_misses == 0 && $recover == 0 \
        && $recover_area == 0} {
    file copy -force $::env(LOAD_DB) $output.odb
    write_def $output.def
    write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $output.v
    file copy -force $results/eco_before.spef $output.spef
    puts "eco: nothing misses, so nothing was changed and the outputs are the layout as read"
    exit
}

# Note the cells and nets, fillers aside
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [net_shapes $block]

# Repair on the extracted wires
global_route -start_incremental
repair_design
if {[dict size $setup_misses] > 0} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
}
if {[dict size $hold_misses] > 0} {
    repair_hold $::env(HOLD_SLACK_MARGIN)
}

# Give the setup slack above the margins to smaller and slower cells, then mend any hold that this
# takes below its margin
if {$recover > 0} {
    repair_timing -recover_power $recover -setup_margin $::env(ECO_RECOVER_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
    repair_hold $::env(HOLD_SLACK_MARGIN)
    puts [format "eco: power recovery on %s%% of the paths with slack, cell area %.1f um2" $recover [expr {[rsz::design_area] * 1e12}]]
}

# Take the buffers and inverters that earlier repairs added for setup one size down, largest slack
# first among those with four times the margin at both corners, until the area goal (um2) is met.
# Each size that lowers the worst setup or hold slack, or breaks a limit, is taken back. Where the
# settings give a floor (ps), so is each size that leaves its own setup slack under the floor, since
# a path far above the worst slack could otherwise be taken down to it one inverter after another.
proc smaller_size {master} {
    if {![regexp {^(BUF|INV)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind drive suffix library]} {
        return ""
    }
    set sizes [expr {$kind eq "BUF" ? {2 3 4 5 6f 8 10 12 16f 24} : {1 2 3 4 5 6 8 11 13}}]
    set index [lsearch $sizes $drive$suffix]
    if {$index <= 0} {
        return ""
    }
    return ${kind}x[lindex $sizes $index-1]_$library
}

if {$recover_area > 0} {
    set margin $::env(ECO_RECOVER_MARGIN)
    set floor [expr {[info exists ::env(ECO_RECOVER_AREA_FLOOR)] ? $::env(ECO_RECOVER_AREA_FLOOR) : ""}]
    set worst_setup [sta::worst_slack_cmd max]
    set worst_hold [sta::worst_slack_cmd min]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set smaller [smaller_size [[$inst getMaster] getName]]
        if {$smaller eq "" || [$db findMaster $smaller] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/Y] slack_max]
        if {[string is double -strict $slack] && $slack > 4 * $margin} {
            lappend candidates [list $slack $inst $smaller]
        }
    }
    set saved 0.0
    set taken 0
    set kept 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        if {$saved >= $recover_area} {
            break
        }
        lassign $candidate slack inst smaller
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight]}]
        $inst swapMaster [$db findMaster $smaller]
        set new_master [$inst getMaster]
        set limits_now [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
        set below_floor 0
        if {$floor ne ""} {
            set own [get_property [get_pins [$inst getName]/Y] slack_max]
            set below_floor [expr {[string is double -strict $own] && $own < $floor}]
        }
        if {[sta::worst_slack_cmd max] < $worst_setup || [sta::worst_slack_cmd min] < $worst_hold || $limits_now > $limits \
                || $below_floor} {
            $inst swapMaster $master
            incr taken
            continue
        }
        set saved [expr {$saved + ($area - [$new_master getWidth] * [$new_master getHeight]) / double([$block getDbUnitsPerMicron]) ** 2}]
        incr kept
    }
    puts [format "eco: area recovery took %d of %d buffers and inverters one size down, %.1f um2, %d taken back" \
        $kept [llength $candidates] $saved $taken]
}

# Sort the cells by what the repair did
set added {}
set resized {}
set moved {}
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $inst
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
    }
}
set removed [expr {[dict size $cells_before] - [llength [$block getInsts]] + [llength $added]}]

# List the changed cells
set changes [open $results/eco_cells.rpt w]
foreach {kind cells} [list added $added resized $resized moved $moved] {
    foreach inst $cells {
        puts $changes "$kind [$inst getName] [[$inst getMaster] getName]"
    }
}
close $changes

# Legalise only the new and changed cells
foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute each net whose pins changed or moved
set rerouted 0
set nets_after [net_shapes $block]
dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
detailed_route -output_drc $results/eco_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
source flow/supply.tcl
check_placement -verbose
drt::check_drc -output_file $results/eco_check.rpt

# Save the layout before extraction
write_db $output.odb
write_def $output.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $output.v

# Time the new layout
extract_parasitics -ext_model_file $rules
write_spef $output.spef
read_spef $output.spef
report_clock_trees eco
report_stage eco
report_wire_length -detailed_route -summary

# Report each endpoint that missed or misses
set setup_after [endpoint_slacks max]
set hold_after [endpoint_slacks min]
set fixed 0
set still 0
set misses [open $results/eco_endpoints.rpt w]
foreach {check before after margin} [list setup $setup_misses $setup_after $::env(SETUP_SLACK_MARGIN) \
                                         hold $hold_misses $hold_after $::env(HOLD_SLACK_MARGIN)] {
    dict for {name slack} $after {
        if {$slack < $margin && ![dict exists $before $name]} {
            puts $misses [format "%s %s new miss at %.2f ps" $check $name $slack]
            incr still
        }
    }
    dict for {name slack} $before {
        set now [dict get $after $name]
        puts $misses [format "%s %s %.2f to %.2f ps" $check $name $slack $now]
        if {$now < $margin} {
            incr still
        } else {
            incr fixed
        }
    }
}
close $misses

# Report the changes
set masters [dict create]
foreach inst $added {
    dict incr masters [[$inst getMaster] getName]
}
set kinds [join [lmap {master count} [lsort -stride 2 -index 0 $masters] {list $count $master}] ", "]
puts [format "eco: %d cells added%s, %d resized, %d moved, %d removed" [llength $added] \
    [expr {$kinds eq "" ? "" : " ($kinds)"}] [llength $resized] [llength $moved] $removed]
puts [format "eco: %d nets rerouted, wire length %.0f to %.0f um, cell area %.1f to %.1f um2" \
    $rerouted $wire_before [total_wire_length $block] [expr {$area_before * 1e12}] [expr {[rsz::design_area] * 1e12}]]
puts [format "eco: %d of %d endpoints fixed, %d below their margins after, %d slew, %d capacitance and %d fanout limits broken" \
    $fixed [expr {[dict size $setup_misses] + [dict size $hold_misses]}] $still \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "eco: [expr {[clock seconds] - $start}] s"
