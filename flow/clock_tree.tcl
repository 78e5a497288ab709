# Awka-AME clock trunks

set block [ord::get_db_block]
set db [ord::get_db]

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock pins behind a net through buffers, and the clock gates on the way
proc clock_sinks {net} {
    set sinks {}
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[is_clock_gate $inst]} {
                lappend gates $inst
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $gates]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Rising clock arrival at a pin, midway between early and late as sign-off takes it
proc arrival {iterm {scene slow}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [sta_pin $iterm]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at [get_full_name [sta_pin $iterm]]"
    }
    return [expr {($early + $late) / 2}]
}

proc mean_arrival {iterms {scene slow}} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival $iterm $scene]}]
    }
    return [expr {$total / [llength $iterms]}]
}

proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [arrival $iterm]
        }
    }
    return 0.0
}

proc clock_retime {} {
    estimate_parasitics -placement
}

# Add a clock buffer at a place, driven from a net, and return the net that it drives
proc add_clock_buffer {master name x y input} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::clock_trunk_cells $inst
    return $output
}

# Cut a list of {iterm x y} in two halves of equal count across its longer side
proc halve {sinks} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

proc centroid {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc box_centre {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc median_of {sinks} {
    set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
    set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
    set middle [expr {[llength $sinks] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
}

proc gather_outliers {regions reach} {
    set medians [lmap region $regions { median_of $region }]
    set kept [lmap region $regions { list }]
    set moved 0
    foreach region $regions median $medians index [lsearch -all $regions *] {
        foreach sink $region {
            set place [lrange $sink 1 2]
            set nearest $index
            if {[distance $place $median] > [ord::dbu_to_microns $reach]} {
                set best 1e9
                foreach other $medians position [lsearch -all $medians *] {
                    set far [distance $place $other]
                    if {$far < $best} {
                        set best $far
                        set nearest $position
                    }
                }
            }
            if {$nearest != $index} {
                incr moved
            }
            lset kept $nearest [concat [lindex $kept $nearest] [list $sink]]
        }
    }
    puts "cts: $moved sinks moved to the leaf region with the nearest median"
    return $kept
}

# Move every sink whose register name matches one of the patterns to the region that holds most
# of them. A one-cycle path whose registers the halving spreads over several leaves otherwise
# takes the difference that balancing leaves between those leaves as skew.
proc gather_group {clock regions patterns} {
    set counts [lmap region $regions {
        llength [lsearch -all -inline -not [lmap sink $region { group_member [lindex $sink 0] $patterns }] 0]
    }]
    set total [tcl::mathop::+ {*}$counts]
    if {$total == 0} {
        error "cts: FAIL, no register of $clock on the trunk matches the leaf group $patterns"
    }
    set chosen [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]
    set kept {}
    set moved {}
    foreach region $regions {
        set stay {}
        foreach sink $region {
            if {[group_member [lindex $sink 0] $patterns]} {
                lappend moved $sink
            } else {
                lappend stay $sink
            }
        }
        lappend kept $stay
    }
    lset kept $chosen [concat [lindex $kept $chosen] $moved]
    puts [format "cts: %s leaf group of %d registers on region %d, %d of them moved from %d other regions" $clock $total \
        $chosen [expr {$total - [lindex $counts $chosen]}] [expr {[llength [lsearch -all -not $counts 0]] - 1}]]
    return $kept
}

proc group_member {iterm patterns} {
    set name [[$iterm getInst] getName]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Build a trunk from a clock port: a root buffer beside the pin, then one level for each
# fanout, each node splitting its sinks across the longer side of its region. A leaf
# buffer stands at the centroid of its region's sinks and every node above at the centre
# of its children, so that the longest wire out of each node is as short as it can be.
proc build_trunk {clock fanouts masters} {
    global block
    set port_net [[$block findBTerm $clock] getNet]
    lassign [clock_sinks $port_net] iterms gates
    set sinks {}
    foreach iterm $iterms {
        lassign [centre_of [$iterm getInst]] x y
        lappend sinks [list $iterm $x $y]
        $iterm disconnect
    }
    set ::clock_gates($clock) $gates

    # Cut the sinks into regions, level by level
    set regions [list $sinks]
    foreach fanout $fanouts {
        set next {}
        foreach region $regions {
            set parts [list $region]
            while {[llength $parts] < $fanout} {
                set split {}
                foreach part $parts {
                    lappend split {*}[halve $part]
                }
                set parts $split
            }
            lappend next {*}$parts
        }
        set regions $next
    }

    # Move each sink that lies further than the reach from its region's median to the region
    # whose median is nearest, so that no leaf spans a sparse corner for a few far registers
    if {[info exists ::env(CTS_LEAF_REACH)] && $clock in [lindex $::env(CTS_LEAF_REACH) 0]} {
        set regions [gather_outliers $regions [ord::microns_to_dbu [lindex $::env(CTS_LEAF_REACH) 1]]]
    }

    # Put each group of registers that the settings name on the one leaf that holds most of them
    if {[info exists ::env(CTS_LEAF_GROUPS)] && [dict exists $::env(CTS_LEAF_GROUPS) $clock]} {
        set regions [gather_group $clock $regions [dict get $::env(CTS_LEAF_GROUPS) $clock]]
    }

    # Place nodes bottom up: leaves at their centroids, the rest at the centre of their children
    set places [lmap region $regions { centroid $region }]
    set tree [list $places]
    foreach fanout [lreverse [lrange $fanouts 1 end]] {
        set above {}
        for {set i 0} {$i < [llength $places]} {incr i $fanout} {
            lappend above [box_centre [lrange $places $i [expr {$i + $fanout - 1}]]]
        }
        set tree [linsert $tree 0 $above]
        set places $above
    }

    # Put the root beside the pin
    set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set root_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set root_y [expr {[$pin yMax] + [ord::microns_to_dbu 1.0]}]
    set root [add_clock_buffer [lindex $masters 0] ${clock}_root $root_x $root_y $port_net]
    set ::clock_trunk($clock) [list $port_net $root]

    # Wire the levels top down
    set inputs [list $root]
    set level 0
    foreach fanout $fanouts places $tree {
        set master [lindex $masters [expr {min($level + 1, [llength $masters] - 1)}]]
        set outputs {}
        set index 0
        foreach place $places {
            set parent [lindex $inputs [expr {$index / $fanout}]]
            lappend outputs [add_clock_buffer $master ${clock}_trunk_${level}_$index {*}$place $parent]
            incr index
        }
        lappend ::clock_trunk($clock) {*}$outputs
        set inputs $outputs
        incr level
    }
    foreach net $inputs region $regions place [lindex $tree end] {
        foreach sink $region {
            [lindex $sink 0] connect $net
        }
        puts [format "cts: %s leaf %s drives %d sinks around %.1f %.1f um" $clock [$net getName] [llength $region] \
            [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]]
    }
    set ::clock_leaves($clock) $inputs
}

proc distance {a b} {
    return [ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Give each memory a tap buffer beside its clock pins, fed from the nearest node of the
# trunk above the leaves. Balancing later delays it to its place ahead of the registers.
proc add_memory_taps {clock memory_pins master} {
    set nodes [lrange $::clock_trunk($clock) 1 end-[llength $::clock_leaves($clock)]]
    set by_memory [dict create]
    foreach iterm $memory_pins {
        dict lappend by_memory [$iterm getInst] $iterm
    }
    set taps {}
    dict for {memory pins} $by_memory {
        set box [[lindex $pins 0] getBBox]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set nearest ""
        foreach net $nodes {
            set far [distance [centre_of [driver_of $net]] $place]
            if {$nearest eq "" || $far < $nearest_far} {
                set nearest $net
                set nearest_far $far
            }
        }
        set name [string map {. _} [$memory getName]]_clock_tap
        set tap [add_clock_buffer $master $name {*}$place $nearest]
        foreach iterm $pins {
            $iterm connect $tap
        }
        dict set taps $tap $pins
        puts [format "cts: %s taps %s, %.0f um from %s" $name [join [lmap iterm $pins { [$iterm getMTerm] getName }] ,] \
            $nearest_far [$nearest getName]]
    }
    set ::memory_taps($clock) $taps
}

# Give each memory whose clock pins sit behind clock gates a tap buffer beside those pins, and
# stand the gates beside the tap. The taps hang on a branch of their own from the port, a small
# buffer beside the root and a trunk buffer at the centre of the memories, because the trunk's
# nodes arrive too late to give gated memories their lead. The small buffer keeps the port's
# load, and with it the whole trunk, nearly as it was. Balancing then times the memory's own
# clock pins, behind the gates, to their place ahead of the registers.
proc add_memory_gate_taps {clock gates masters tap_master} {
    global block
    set by_memory [dict create]
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                dict lappend by_memory [$iterm getInst] [list $gate $iterm]
            }
        }
    }

    # Place each tap at its memory's clock pins, and the branch at the centre of the taps
    set places [dict create]
    dict for {memory entries} $by_memory {
        set xs {}
        set ys {}
        foreach entry $entries {
            set box [[lindex $entry 1] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict set places $memory [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set port_net [lindex $::clock_trunk($clock) 0]
    lassign [centre_of [driver_of [lindex $::clock_trunk($clock) 1]]] root_x root_y
    set branch_root [add_clock_buffer $::env(CTS_MEMORY_ROOT_CELL) ${clock}_memory_root \
        [expr {$root_x + [ord::microns_to_dbu 2.0]}] $root_y $port_net]

    set branch [add_clock_buffer [lindex $masters 1] ${clock}_memory_trunk {*}[box_centre [dict values $places]] $branch_root]

    set taps [expr {[info exists ::memory_taps($clock)] ? $::memory_taps($clock) : [dict create]}]
    dict for {memory entries} $by_memory {
        set place [dict get $places $memory]
        set name [string map {. _} [$memory getName]]_clock_tap
        set tap [add_clock_buffer $tap_master $name {*}$place $branch]
        foreach entry $entries {
            set gate [lindex $entry 0]
            [$gate findITerm CLK] connect $tap
            $gate setLocation {*}$place
            $gate setPlacementStatus PLACED
            lappend ::clock_trunk_cells $gate
        }
        set pins [lmap entry $entries { lindex $entry 1 }]
        dict set taps $tap $pins
        puts [format "cts: %s taps %s through %d gates, %.0f um from %s" $name \
            [join [lmap iterm $pins { [$iterm getMTerm] getName }] ,] [llength [lsort -unique [lmap entry $entries { lindex $entry 0 }]]] \
            [distance [centre_of [driver_of $branch]] $place] [$branch getName]]
    }
    set ::memory_taps($clock) $taps
}

# Give the branches of a corner a trunk node of their own, fed from the root's net. The node stands
# at the centre of the registers that the query names inside the box, and every leaf and gate whose
# registers centre in the box hangs on it. A corner far from the port otherwise hangs on the root's
# net through about 200 um of wire, whose delay hardly falls at FF.
proc add_trunk_nodes {clock specs master} {
    set leaves $::clock_leaves($clock)
    set root_net [lindex $::clock_trunk($clock) 1]
    foreach spec $specs {
        lassign $spec name pattern x0 y0 x1 y1
        lassign [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }] left bottom right top
        set inside {}
        foreach iterm [all_branch_sinks $clock] {
            lassign [centre_of [$iterm getInst]] x y
            if {[string match $pattern [[$iterm getInst] getName]] && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                lappend inside [list $iterm $x $y]
            }
        }
        if {![llength $inside]} {
            error "cts: FAIL, no register of $clock matches $pattern inside the box of node $name"
        }
        set node [add_clock_buffer $master ${clock}_${name} {*}[centroid $inside] $root_net]
        set ::clock_trunk($clock) [linsert $::clock_trunk($clock) end-[llength $leaves] $node]
        lappend ::clock_node_nets($clock) $node

        # Hang the leaves and gates that centre in the box on the node
        set members {}
        foreach input [concat [lmap leaf $leaves { leaf_input $leaf }] [lmap gate $::clock_gates($clock) { $gate findITerm CLK }]] {
            set sinks [branch_sinks $input]
            lassign [centroid [lmap iterm $sinks { list $iterm {*}[centre_of [$iterm getInst]] }]] x y
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                $input disconnect
                $input connect $node
                lappend members [$input getInst]
                lappend ::clock_node_members($clock) [$input getInst]
            }
        }
        if {![llength $members]} {
            error "cts: FAIL, no leaf or gate of $clock centres in the box of node $name"
        }
        lassign [centroid $inside] x y
        puts [format "cts: %s node %s at %.1f %.1f um, the centre of %d registers, feeds %s" $clock ${clock}_${name} \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $inside] [join [lmap inst $members { $inst getName }] {, }]]
    }
}

# Find the box of each trunk node of a query from the placement: from the east side of the named
# memory's halo to the core's east edge, and from the foot of the memory row's halos to the core's
# top. Named after the west bank of the second window pair, the box holds the channel of that pair
# and every channel east of it, where 2.2's box in microns found its leaf and six gates.
proc trunk_node_boxes {queries} {
    global block
    set core [$block getCoreArea]
    lassign [lmap value $::env(MACRO_PLACE_HALO) { ord::microns_to_dbu $value }] halo_x halo_y
    set row_foot [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set row_foot [expr {min($row_foot, [[$inst getBBox] yMin] - $halo_y)}]
        }
    }
    set specs {}
    foreach query $queries {
        lassign $query name pattern memory
        set inst [$block findInst $memory]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            error "cts: FAIL, node $name names $memory, which is no memory"
        }
        set box [lmap value [list [expr {[[$inst getBBox] xMax] + $halo_x}] $row_foot [$core xMax] [$core yMax]] {
            ord::dbu_to_microns $value
        }]
        puts [format "cts: node %s box %.3f %.3f %.3f %.3f um, east of %s and above the memory row" $name {*}$box $memory]
        lappend specs [list $name $pattern {*}$box]
    }
    return $specs
}

proc all_branch_sinks {clock} {
    set sinks {}
    foreach leaf $::clock_leaves($clock) {
        lappend sinks {*}[branch_sinks [leaf_input $leaf]]
    }
    foreach gate $::clock_gates($clock) {
        lappend sinks {*}[branch_sinks [$gate findITerm CLK]]
    }
    return $sinks
}

proc node_member {clock inst} {
    return [expr {[info exists ::clock_node_members($clock)] && $inst in $::clock_node_members($clock)}]
}

# Trunk nets that any branch may take, without the nodes of their own
proc shared_nets {clock nets} {
    if {![info exists ::clock_node_nets($clock)]} {
        return $nets
    }
    set shared {}
    foreach net $nets {
        if {$net ni $::clock_node_nets($clock)} {
            lappend shared $net
        }
    }
    return $shared
}

# Give every clock gate of a clock the named cell, and stand each register gate at the centre of
# its registers, so that the tree below it starts where its loads are
proc prepare_gates {clock master memory_gates} {
    global db
    foreach gate $::clock_gates($clock) {
        $gate swapMaster [$db findMaster $master]
        set sinks [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
        set xs [lmap iterm $sinks { lindex [centre_of [$iterm getInst]] 0 }]
        set ys [lmap iterm $sinks { lindex [centre_of [$iterm getInst]] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $gate setLocation $x $y
        puts [format "cts: %s as %s at %.1f %.1f um, the centre of %d registers" [$gate getName] $master \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $sinks]]
    }
    foreach gate $memory_gates {
        $gate swapMaster [$db findMaster $master]
    }
}

# Delay a branch by buffers ahead of its input pin until its sinks arrive within the
# tolerance of the target. A buffer that leaves the branch further off than it was is
# taken out again. Returns the buffers added.
proc pad_branch {input sinks target tolerance name} {
    global block
    set added 0
    set mean [mean_arrival $sinks]
    while {$target - $mean > $tolerance && $added < 8} {
        set master [expr {$target - $mean > 2.5 * $tolerance ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        lassign [centre_of [$input getInst]] x y
        set buffer [insert_buffer -buffer_cell $master -load_pins [list [sta_pin $input]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${name}_delay -net_name ${name}_delay]
        set inst [$block findInst [get_full_name $buffer]]
        set output [[$inst findITerm Y] getNet]
        $output setSigType CLOCK
        clock_retime
        set padded [mean_arrival $sinks]
        if {abs($padded - $target) >= abs($target - $mean)} {
            set feed [[$inst findITerm A] getNet]
            $input disconnect
            $input connect $feed
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            clock_retime
            break
        }
        lappend ::clock_trunk_cells $inst
        incr added
        set mean $padded
    }
    return $added
}

# Move each clock gate to the latest trunk net from which its branch still reaches its
# registers by the target. With a tolerance, the choices are then timed with every gate in place.
proc tap_gates {clock target {tolerance ""}} {
    set nets [shared_nets $clock [lrange $::clock_trunk($clock) 0 end-[llength $::clock_leaves($clock)]]]

    # Keep the gates of the clocks named off the port's own net, whose load slows the whole trunk
    if {[info exists ::env(CTS_GATES_OFF_PORT)] && $clock in $::env(CTS_GATES_OFF_PORT)} {
        set nets [lrange $nets 1 end]
    }
    # Parked gates take the nearest net that fits rather than the latest: a long tap wire hardly
    # speeds up at FF, and the estimate of it missed most where several gates shared one far net
    set near [expr {[info exists ::env(CTS_PARK_GATES)] && $clock in $::env(CTS_PARK_GATES)}]
    set estimates [dict create]
    foreach gate $::clock_gates($clock) {
        if {[node_member $clock $gate]} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set sinks [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
        set branch [expr {[mean_arrival $sinks] - [arrival $clock_pin]}]
        set best [lindex $nets 0]
        set best_time -1e9
        set best_far 1e9
        foreach net $nets {
            set time [expr {[net_arrival $net] + $branch}]
            # Allow about 0.3 ps for each micron of new wire on the trunk layers.
            set driver [driver_of $net]
            set far 0.0
            if {$driver ne ""} {
                set far [distance [centre_of $driver] [centre_of $gate]]
                set time [expr {$time + 0.3 * $far}]
            }
            dict lappend estimates $gate [list $net $time $far]
            if {$time <= $target && ($near ? $far < $best_far : $time > $best_time)} {
                set best $net
                set best_time $time
                set best_far $far
            }
        }
        $clock_pin connect $best
        puts [format "cts: %s on %s, its branch %.1f ps" [$gate getName] [$best getName] $branch]
    }
    clock_retime
    if {$tolerance eq ""} {
        return
    }

    # Time each gate's registers once every gate stands off the port's net. A gate that arrives
    # later than the target by more than the tolerance tries the other nets that fit, latest
    # first, then the rest, and keeps the first that serves or else the earliest. The estimate
    # of the new wire missed by up to 35 ps where a gate moved far.
    dict for {gate entries} $estimates {
        set clock_pin [$gate findITerm CLK]
        set sinks [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
        set original [$clock_pin getNet]
        set mean [mean_arrival $sinks]
        if {$mean <= $target + $tolerance} {
            continue
        }
        set fitting {}
        set others {}
        foreach entry $entries {
            if {[lindex $entry 0] eq $original} {
                continue
            } elseif {[lindex $entry 1] <= $target} {
                lappend fitting $entry
            } else {
                lappend others $entry
            }
        }
        set chosen $original
        set chosen_mean $mean
        set fitting [expr {$near ? [lsort -real -index 2 $fitting] : [lsort -real -decreasing -index 1 $fitting]}]
        foreach entry [concat $fitting [lsort -real -index 1 $others]] {
            $clock_pin connect [lindex $entry 0]
            clock_retime
            set moved [mean_arrival $sinks]
            if {$moved < $chosen_mean} {
                set chosen [lindex $entry 0]
                set chosen_mean $moved
            }
            if {$moved <= $target + $tolerance} {
                break
            }
        }
        $clock_pin connect $chosen
        clock_retime
        puts [format "cts: %s from %s to %s, %.1f to %.1f ps at SS against %.1f" [$gate getName] [$original getName] \
            [$chosen getName] $mean $chosen_mean $target]
    }
}

proc leaf_input {net} {
    return [[driver_of $net] findITerm A]
}

proc branch_sinks {input} {
    set inst [$input getInst]
    set net [[$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]] getNet]
    return [lindex [clock_sinks $net] 0]
}

# Feed each leaf whose registers arrive later than the leaves' median by more than the tolerance
# from the trunk net above that brings them nearest the median: the root's net or a node of an
# earlier level. A leaf that spans a sparse corner of the core has a deep tree below it, and
# would otherwise set the time to which every other branch is delayed.
proc retap_leaves {clock tolerance} {
    set leaves $::clock_leaves($clock)
    set nets [shared_nets $clock [lrange $::clock_trunk($clock) 1 end-[llength $leaves]]]
    set means [lmap leaf $leaves { mean_arrival [branch_sinks [leaf_input $leaf]] }]
    set median [lindex [lsort -real $means] [expr {[llength $means] / 2}]]
    foreach leaf $leaves mean $means {
        if {$mean - $median <= $tolerance || [node_member $clock [driver_of $leaf]]} {
            continue
        }
        set input [leaf_input $leaf]
        set sinks [branch_sinks $input]
        set original [$input getNet]
        set best $original
        set best_mean $mean
        foreach net $nets {
            if {$net eq $original} {
                continue
            }
            $input disconnect
            $input connect $net
            clock_retime
            set moved [mean_arrival $sinks]
            if {abs($moved - $median) < abs($best_mean - $median)} {
                set best $net
                set best_mean $moved
            }
            $input disconnect
            $input connect $original
        }
        if {$best ne $original} {
            $input disconnect
            $input connect $best
        }

        # Then give the leaf buffer the size that brings its registers earliest
        set cell [$input getInst]
        set size [[$cell getMaster] getName]
        if {$best_mean - $median > $tolerance} {
            foreach master {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
                $cell swapMaster [$::db findMaster $master]
                clock_retime
                set sized [mean_arrival $sinks]
                if {$sized < $best_mean} {
                    set size $master
                    set best_mean $sized
                }
            }
            $cell swapMaster [$::db findMaster $size]
        }
        clock_retime
        puts [format "cts: %s leaf %s from %s to %s as %s, %.1f to %.1f ps at SS, median %.1f" $clock [$leaf getName] \
            [$original getName] [$best getName] $size $mean [mean_arrival $sinks] $median]
    }
}

# Move each gate that still hangs on the port's net to the trunk net whose driver stands nearest
# to it. On the port's net the gates slow the root by about 90 ps, so the leaves read that much
# later than they will once the gates are tapped, and the retap and the gates' target with them.
proc park_gates {clock} {
    set port_net [lindex $::clock_trunk($clock) 0]
    set nets [shared_nets $clock [lrange $::clock_trunk($clock) 1 end-[llength $::clock_leaves($clock)]]]
    set parked 0
    foreach gate $::clock_gates($clock) {
        set clock_pin [$gate findITerm CLK]
        if {[$clock_pin getNet] ne $port_net} {
            continue
        }
        set nearest ""
        foreach net $nets {
            set far [distance [centre_of [driver_of $net]] [centre_of $gate]]
            if {$nearest eq "" || $far < $nearest_far} {
                set nearest $net
                set nearest_far $far
            }
        }
        $clock_pin connect $nearest
        incr parked
    }
    clock_retime
    puts [format "cts: %s parked %d gates on their nearest trunk nets, root's net at %.1f ps at SS" $clock $parked \
        [net_arrival [lindex $::clock_trunk($clock) 1]]]
}

# Balance a clock: gates to their trunk nets, then every leaf and gate delayed to the
# latest of them, and the memories to the given advance ahead of it
proc balance_clock {clock tolerance advance} {
    if {[info exists ::env(CTS_PARK_GATES)] && $clock in $::env(CTS_PARK_GATES)} {
        park_gates $clock
    }
    if {[info exists ::env(CTS_RETAP_LEAVES)] && $clock in $::env(CTS_RETAP_LEAVES)} {
        retap_leaves $clock $tolerance
    }

    # Take a target that the settings give for this clock as the least one, so that the
    # registers' mean lands where the neighbours expect it rather than where the latest branch is
    set least -1e9
    if {[info exists ::env(CTS_BALANCE_TARGET)] && [dict exists $::env(CTS_BALANCE_TARGET) $clock]} {
        set least [dict get $::env(CTS_BALANCE_TARGET) $clock]
    }
    set branches [lmap leaf $::clock_leaves($clock) { leaf_input $leaf }]
    set target [tcl::mathfunc::max $least {*}[lmap input $branches { mean_arrival [branch_sinks $input] }]]
    # With a target from the settings, a gate that lands over it by any amount sets the time of
    # every branch, so its tap is tried again at no tolerance
    if {$least > -1e9} {
        tap_gates $clock $target 0
    } else {
        tap_gates $clock $target
    }
    foreach gate $::clock_gates($clock) {
        lappend branches [$gate findITerm CLK]
    }
    set means [lmap input $branches { mean_arrival [branch_sinks $input] }]
    set target [tcl::mathfunc::max {*}$means]
    foreach mean $means input $branches {
        lappend latest [list [[$input getInst] getName] $mean]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $latest] 0 4] {
        puts [format "cts: %s latest branch %s at %.1f ps at SS before balancing" $clock {*}$entry]
    }
    if {$least > -1e9} {
        set latest_entry [lindex [lsort -real -decreasing -index 1 $latest] 0]
        if {$least >= $target} {
            set target $least
            puts [format "cts: %s target %.1f ps at SS, set by the settings, %.1f ps after the latest branch %s" \
                $clock $target [expr {$target - [lindex $latest_entry 1]}] [lindex $latest_entry 0]]
        } else {
            puts [format "cts: %s target %.1f ps at SS, set by the latest branch %s, %.1f ps over the settings' %.1f" \
                $clock $target [lindex $latest_entry 0] [expr {$target - $least}] $least]
        }
    }
    for {set round 0} {$round < 2} {incr round} {
        set pads 0
        foreach input $branches {
            set name [string map {. _} [[$input getInst] getName]]
            incr pads [pad_branch $input [branch_sinks $input] $target $tolerance $name]
        }
        if {[info exists ::memory_taps($clock)]} {
            dict for {tap pins} $::memory_taps($clock) {
                incr pads [pad_branch [leaf_input $tap] $pins [expr {$target - $advance}] $tolerance [$tap getName]]
            }
        }
        puts [format "cts: %s balanced to %.1f ps at SS with %d delay buffers" $clock $target $pads]
    }
    trim_branches $branches $target

    # With gated memories, stop where a memory leads the registers by less than half the advance
    if {[info exists ::memory_taps($clock)] && [info exists ::env(CTS_MEMORY_GATES)] && $::env(CTS_MEMORY_GATES)} {
        dict for {tap pins} $::memory_taps($clock) {
            set mean [mean_arrival $pins]
            puts [format "cts: %s memory tap %s at %.1f ps at SS, wanted %.1f" $clock [$tap getName] $mean [expr {$target - $advance}]]
            if {$mean > $target - $advance / 2.0} {
                error [format "cts: FAIL, the memory behind %s arrives at %.1f ps, %.1f ps ahead of the registers against %s wanted" \
                    [$tap getName] $mean [expr {$target - $mean}] $advance]
            }
        }
    }
    foreach input $branches {
        set sinks [branch_sinks $input]
        puts [format "cts: %s branch %s, %d registers at %.1f ps at SS, %.1f at FF" $clock [[$input getInst] getName] \
            [llength $sinks] [mean_arrival $sinks] [mean_arrival $sinks fast]]
    }
}

# Trim each branch by the size of its last delay buffer, or of its leaf buffer where it
# has none, to the size that brings its registers nearest the target at SS and nearest
# the mean of all branches at FF. The fast corner weighs 1.6 times, the ratio of the
# insertion delays at the two corners.
proc trim_branches {branches target} {
    global db
    set fast_target 0.0
    foreach input $branches {
        set fast_target [expr {$fast_target + [mean_arrival [branch_sinks $input] fast]}]
    }
    set fast_target [expr {$fast_target / [llength $branches]}]
    set trimmed 0
    foreach input $branches {
        set cell [$input getInst]
        set driver [driver_of [$input getNet]]
        if {$driver ne "" && [string match *_delay* [$driver getName]]} {
            set cell $driver
            set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
        } elseif {[is_clock_buffer $cell]} {
            set sizes {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
        } else {
            continue
        }
        set sinks [branch_sinks $input]
        set original [[$cell getMaster] getName]
        set best $original
        set best_cost 1e9
        foreach size $sizes {
            $cell swapMaster [$db findMaster $size]
            clock_retime
            set cost [expr {abs([mean_arrival $sinks] - $target) + 1.6 * abs([mean_arrival $sinks fast] - $fast_target)}]
            if {$cost < $best_cost} {
                set best $size
                set best_cost $cost
            }
        }
        $cell swapMaster [$db findMaster $best]
        if {$best ne $original} {
            incr trimmed
        }
    }
    clock_retime
    puts "cts: trimmed $trimmed branches"
}
