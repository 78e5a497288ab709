# Awka-AME scan chains along the clock tree

# The chains are first stitched by location, before the clock tree exists. Once the tree stands,
# each link is joined again between flops of the same tree branch, so that the common clock path
# of launch and capture takes the on-chip variation off the link's hold check.
source flow/trace.tcl
source flow/scan_common.tcl
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set register_chain $::env(SCAN_REGISTER_CHAIN)

# Find the cell that drives a clock pin's net, and its own clock input
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Find the gate that ends a chain and its input from the chain. Repair can remap the gate under a
# new name, and then it is the first cell behind the buffers of scan_out, and the chain enters it
# from a scan flop.
proc output_gate {chain} {
    set block [ord::get_db_block]
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate ne "NULL"} {
        return [list $gate [$gate findITerm B]]
    }
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set gate [clock_driver $net]
        if {$gate eq ""} {
            break
        }
        if {[regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
            set net [[$gate findITerm A] getNet]
            continue
        }
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [clock_driver [$iterm getNet]]
            if {$driver ne "" && [string match SDF* [[$driver getMaster] getName]]} {
                puts "scan: chain $chain ends on [$gate getName], which repair made of scan_out_gate_$chain"
                return [list $gate $iterm]
            }
        }
        break
    }
    error "scan: no gate from a scan flop behind scan_out\[$chain\]"
}

proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# Build the tree above the flops: a parent for every flop and tree cell, children in lists
set parent [dict create]
proc build_tree {flops} {
    global parent children
    set children [dict create]
    foreach flop $flops {
        set node $flop
        set net [[$flop findITerm CLK] getNet]
        while 1 {
            set driver [clock_driver $net]
            set above [expr {$driver eq "" ? "root" : $driver}]
            dict set parent $node $above
            set known [dict exists $children $above]
            dict lappend children $above $node
            if {$known || $above eq "root"} {
                break
            }
            set node $driver
            set net [[clock_input $driver] getNet]
        }
    }
}

# Find the mean place of the flops under each node
proc subtree_centres {node} {
    global children centre weight
    if {![dict exists $children $node]} {
        lassign [$node getLocation] x y
        dict set centre $node [list $x $y]
        dict set weight $node 1
        return
    }
    set sx 0
    set sy 0
    set count 0
    foreach child [dict get $children $node] {
        subtree_centres $child
        lassign [dict get $centre $child] x y
        set w [dict get $weight $child]
        set sx [expr {$sx + $x * $w}]
        set sy [expr {$sy + $y * $w}]
        incr count $w
    }
    dict set centre $node [list [expr {$sx / $count}] [expr {$sy / $count}]]
    dict set weight $node $count
}

# Walk the tree depth first, always to the nearest child not yet taken, so that consecutive
# flops share the deepest branch that they can and each branch is walked in placement order
proc walk_tree {node here} {
    global children centre order_out
    set left [dict get $children $node]
    while {[llength $left]} {
        lassign $here hx hy
        set best -1
        set best_distance 0
        set index 0
        foreach child $left {
            lassign [dict get $centre $child] x y
            set distance [expr {abs($x - $hx) + abs($y - $hy)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set child [lindex $left $best]
        set left [lreplace $left $best $best]
        if {[dict exists $children $child]} {
            set here [walk_tree $child $here]
        } else {
            lappend order_out $child
            set here [$child getLocation]
        }
    }
    return $here
}

proc tree_order {flops start} {
    global order_out centre weight
    build_tree $flops
    set centre [dict create]
    set weight [dict create]
    subtree_centres root
    set order_out {}
    walk_tree root $start
    return $order_out
}

# Follow a net forward through buffers, and pairs of inverters that repair may put there, to the
# net that reaches a scan input
proc chain_entry {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "scan: no scan input behind [$net getName]"
}

# Put the flops of each clock in tree order, starting at the south-west corner, and cut the
# core clock's order into chains of equal length
set by_clock [scan_flops_by_clock]
set first_stage [first_stages $by_clock]
lassign [ord::get_die_area] die_x0 die_y0
set core_y0 [[$block getCoreArea] yMin]
set start [list [ord::microns_to_dbu $die_x0] [ord::microns_to_dbu $die_y0]]
set core_order [tree_order [dict get $by_clock clk] $start]
set core_chains [expr {$chains - 1}]
set order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_order] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_order] / $core_chains - 1}]
    dict set order $chain [lrange $core_order $first $last]
}
dict set order $register_chain [tree_order [dict get $by_clock reg_clk] $start]

# End no chain on a synchroniser's first stage
dict for {chain flops} $order {
    dict set order $chain [end_off_first_stage $flops $first_stage]
}

# Take the entry net and the output gate of each chain before any link changes
set entries [dict create]
foreach chain [dict keys $order] {
    dict set entries $chain [chain_entry [[$block findBTerm "scan_in\[$chain\]"] getNet]]
}

# Cut every old link, then join the flops again in the new order
set cut_nets {}
dict for {chain flops} $order {
    foreach inst $flops {
        set si [$inst findITerm SI]
        lappend cut_nets [$si getNet]
        $si disconnect
    }
}
set same_driver 0
set links 0
dict for {chain flops} $order {
    set previous [dict get $entries $chain]
    set wire 0
    set here ""
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        if {$here ne ""} {
            lassign $here x0 y0
            lassign [$inst getLocation] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
            incr links
            if {[dict get $parent $inst] eq [dict get $parent $last_inst]} {
                incr same_driver
            }
        }
        set here [$inst getLocation]
        set last_inst $inst
        set previous [[$inst findITerm QN] getNet]
    }

    # Move the chain's output gate to its last flop, and its pins under its ends
    lassign [output_gate $chain] gate gate_input
    lappend cut_nets [$gate_input getNet]
    $gate_input disconnect
    $gate_input connect $previous
    $gate setLocation {*}$here
    set entry_x [lindex [[lindex $flops 0] getLocation] 0]
    if {[info exists ::env(SCAN_PINS_FIXED)]} {
        set in_x [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xCenter]
        set pin_x [[[$block findBTerm "scan_out\[$chain\]"] getBBox] xCenter]
    } else {
        set in_x [free_south_x $entry_x "scan_in\[$chain\]"]
        place_pin -pin_name "scan_in\[$chain\]" -layer $::env(IO_PLACER_V) -force_to_die_boundary \
            -location [list [ord::dbu_to_microns $in_x] $die_y0]
        set pin_x [free_south_x [lindex $here 0] "scan_out\[$chain\]"]
        place_pin -pin_name "scan_out\[$chain\]" -layer $::env(IO_PLACER_V) -force_to_die_boundary \
            -location [list [ord::dbu_to_microns $pin_x] $die_y0]
    }

    # Move the port buffers along with their pins
    set entry_driver [clock_driver [dict get $entries $chain]]
    if {$entry_driver ne "" && [string match input* [$entry_driver getName]]} {
        $entry_driver setLocation $in_x $core_y0
    }
    foreach iterm [[[$gate findITerm Y] getNet] getITerms] {
        if {[string match output* [[$iterm getInst] getName]]} {
            [$iterm getInst] setLocation $pin_x $core_y0
        }
    }

    puts [format "scan: chain %d restitched on %s, %d flops, %.0f um" $chain [clock_root [lindex $flops 0]] \
        [llength $flops] [ord::dbu_to_microns $wire]]
}
puts "scan: $same_driver of $links links join flops of the same clock driver"

# Remove buffers that fed only an old link
foreach net [lsort -unique $cut_nets] {
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""
        && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        [$driver findITerm Y] disconnect
        remove_if_unread $driver
        odb::dbNet_destroy $net
    }
}

# Record the chains, first flop first
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain flops} $order {
    puts $record "chain $chain [clock_root [lindex $flops 0]] [llength $flops]"
    foreach inst $flops {
        puts $record "  [$inst getName]"
    }
}
close $record
