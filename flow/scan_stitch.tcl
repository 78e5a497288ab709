# Awka-AME scan chains

source flow/trace.tcl
source flow/scan_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set register_chain $::env(SCAN_REGISTER_CHAIN)

# Order flops up the west half of a stripe and back down the east half, in bands
proc stripe_order {flops} {
    set band [ord::microns_to_dbu 3.0]
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] }]]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach side {west east} part [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] {
        set keyed {}
        foreach entry $part {
            lassign [[lindex $entry 0] getLocation] x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list [lindex $entry 0] $row $along]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 {*}[expr {$side eq "east" ? "-decreasing" : ""}] $keyed]
        foreach entry $keyed {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

# Sort the scan flops by clock, and mark the first stages of the synchronisers
set by_clock [scan_flops_by_clock]
set first_stage [first_stages $by_clock]
puts "scan: [llength [dict get $by_clock clk]] clk flops, [llength [dict get $by_clock reg_clk]] reg_clk flops,\
      [dict size $first_stage] synchroniser first stages"

# Cut the clk flops into stripes of equal count, west to east, one chain each
set core_flops [lsort -integer -index 1 [lmap inst [dict get $by_clock clk] { list $inst [lindex [$inst getLocation] 0] }]]
set core_chains [expr {$chains - 1}]
set order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    dict set order $chain [stripe_order [lmap entry [lrange $core_flops $first $last] { lindex $entry 0 }]]
}
dict set order $register_chain [stripe_order [dict get $by_clock reg_clk]]

# End no chain on a synchroniser's first stage
dict for {chain flops} $order {
    dict set order $chain [end_off_first_stage $flops $first_stage]
}

# Stitch each chain from scan_in through QN to SI, and end it on scan_out behind a gate on scan_mode
set enable [[$block findBTerm scan_en] getNet]
set mode [[$block findBTerm scan_mode] getNet]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
lassign [ord::get_die_area] die_x0 die_y0
dict for {chain flops} $order {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set wire 0
    set here ""
    foreach inst $flops {
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$here ne ""} {
            lassign $here x0 y0
            lassign [$inst getLocation] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set here [$inst getLocation]
    }
    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    release_output $output
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $mode
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $output
    $gate setLocation {*}$here
    $gate setPlacementStatus PLACED

    # Put the chain's pins under its ends, on the nearest track that no other pin holds, unless a
    # released layout fixes them
    if {![info exists ::env(SCAN_PINS_FIXED)]} {
        set start [free_south_x [lindex [[lindex $flops 0] getLocation] 0] "scan_in\[$chain\]"]
        place_pin -pin_name "scan_in\[$chain\]" -layer $::env(IO_PLACER_V) -force_to_die_boundary \
            -location [list [ord::dbu_to_microns $start] $die_y0]
        set end [free_south_x [lindex $here 0] "scan_out\[$chain\]"]
        place_pin -pin_name "scan_out\[$chain\]" -layer $::env(IO_PLACER_V) -force_to_die_boundary \
            -location [list [ord::dbu_to_microns $end] $die_y0]
    }

    set clock [clock_root [lindex $flops 0]]
    puts [format "scan: chain %d on %s, %d flops, %.0f um, from %s to %s" $chain $clock [llength $flops] \
        [ord::dbu_to_microns $wire] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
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

source flow/supply.tcl
