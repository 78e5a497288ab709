# Awka-AME spare cells

set block [ord::get_db_block]
set db [ord::get_db]

# Kinds of one group of spares, LVT at the sizes that the layout uses
set spare_kinds {
    flop DFFHQNx1_ASAP7_75t_L 1
    aoi AOI22x1_ASAP7_75t_L 1
    oai OAI22x1_ASAP7_75t_L 1
    nand NAND2x1_ASAP7_75t_L 2
    nor NOR2x1_ASAP7_75t_L 2
    buf BUFx2_ASAP7_75t_L 2
    inv INVx1_ASAP7_75t_L 3
    tie TIELOx1_ASAP7_75t_L 1
}

# Take the rows and their site grid
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set grid_x [[$first_row getBBox] xMin]
set row_ys [lsort -integer [dict keys $rows]]
set row_y0 [lindex $row_ys 0]

# Add a box to the row intervals that it covers
proc spare_mark {name x0 y0 x1 y1} {
    upvar 1 $name marks
    global rows row_y0 row_height
    set y [expr {$row_y0 + (($y0 - $row_y0) / $row_height) * $row_height}]
    for {} {$y < $y1} {incr y $row_height} {
        if {$y + $row_height > $y0 && [dict exists $rows $y]} {
            dict lappend marks $y [list $x0 $x1]
        }
    }
}

# Subtract intervals from sorted segments, keeping whole sites
proc spare_subtract {segments cuts} {
    global site_width grid_x
    set cuts [lsort -integer -index 0 $cuts]
    set left {}
    foreach segment [lsort -integer -index 0 $segments] {
        lassign $segment start end
        foreach cut $cuts {
            lassign $cut cut_start cut_end
            if {$cut_end <= $start || $cut_start >= $end} {
                continue
            }
            if {$cut_start > $start} {
                lappend left [list $start $cut_start]
            }
            set start [expr {max($start, $cut_end)}]
        }
        if {$end > $start} {
            lappend left [list $start $end]
        }
    }
    set snapped {}
    foreach segment $left {
        lassign $segment start end
        set start [expr {$grid_x + (($start - $grid_x + $site_width - 1) / $site_width) * $site_width}]
        set end [expr {$grid_x + (($end - $grid_x) / $site_width) * $site_width}]
        if {$end > $start} {
            lappend snapped [list $start $end]
        }
    }
    return $snapped
}

# Find the standard-cell area: rows less blockages, the memories' halos and the register regions
set blocked [dict create]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_mark blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        spare_mark blocked [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        spare_mark blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
set placeable [dict create]
foreach y $row_ys {
    set cuts [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]
    dict set placeable $y [spare_subtract [dict get $rows $y] $cuts]
}

# Find the free sites, under no placed instance
set taken [dict create]
set cell_area 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    spare_mark taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
set free [dict create]
foreach y $row_ys {
    set cuts [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    dict set free $y [spare_subtract [dict get $placeable $y] $cuts]
}

# Cut the core into bins of about 25 um, and measure each bin's standard-cell area
# and its datapath registers
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set core_x0 [ord::microns_to_dbu $core_x0]
set core_y0 [ord::microns_to_dbu $core_y0]
set core_x1 [ord::microns_to_dbu $core_x1]
set core_y1 [ord::microns_to_dbu $core_y1]
set pitch [ord::microns_to_dbu 25.0]
set columns [expr {max(1, round(double($core_x1 - $core_x0) / $pitch))}]
set bin_rows [expr {max(1, round(double($core_y1 - $core_y0) / $pitch))}]
set bin_width [expr {($core_x1 - $core_x0) / $columns}]
set bin_height [expr {($core_y1 - $core_y0) / $bin_rows}]
set bin_area [dict create]
for {set j 0} {$j < $bin_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        dict set bin_area $i,$j {0.0 0.0 0.0}
    }
}
foreach y $row_ys {
    set j [expr {min($bin_rows - 1, ($y - $core_y0) / $bin_height)}]
    foreach segment [dict get $placeable $y] {
        lassign $segment start end
        for {set i [expr {($start - $core_x0) / $bin_width}]} {$i < $columns} {incr i} {
            set left [expr {max($start, $core_x0 + $i * $bin_width)}]
            set right [expr {$i == $columns - 1 ? $end : min($end, $core_x0 + ($i + 1) * $bin_width)}]
            if {$right <= $left} {
                break
            }
            set length [expr {double($right - $left)}]
            lassign [dict get $bin_area $i,$j] sum_x sum_y sum
            dict set bin_area $i,$j [list [expr {$sum_x + $length * ($left + $right) / 2.0}] \
                [expr {$sum_y + $length * ($y + $row_height / 2.0)}] [expr {$sum + $length}]]
        }
    }
}
set datapath [dict create]
foreach inst [$block getInsts] {
    if {![string match u_datapath.* [$inst getName]] || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set i [expr {min($columns - 1, ($x - $core_x0) / $bin_width)}]
    set j [expr {min($bin_rows - 1, ($y - $core_y0) / $bin_height)}]
    dict lappend datapath $i,$j [list $x $y]
}

# Give every bin that is at least a quarter standard-cell area one group at the centre of that
# area, and one more group for each multiple of the mean count of datapath registers that it
# holds, at the centres of its registers split along x
set targets {}
set base 0
for {set j 0} {$j < $bin_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        lassign [dict get $bin_area $i,$j] sum_x sum_y sum
        if {$sum * $row_height >= 0.25 * $bin_width * $bin_height} {
            lappend targets [list [expr {round($sum_x / $sum)}] [expr {round($sum_y / $sum)}]]
            incr base
        }
    }
}
set registers 0
dict for {bin points} $datapath {
    incr registers [llength $points]
}
set mean [expr {double($registers) / $base}]
dict for {bin points} $datapath {
    set extra [expr {int([llength $points] / $mean)}]
    set points [lsort -integer -index 0 $points]
    for {set part 0} {$part < $extra} {incr part} {
        set share [lrange $points [expr {$part * [llength $points] / $extra}] \
            [expr {($part + 1) * [llength $points] / $extra - 1}]]
        set sum_x 0
        set sum_y 0
        foreach point $share {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        lappend targets [list [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}]]
    }
}
puts [format "spares: %d bins of %.1f x %.1f um, %d with a group, %d datapath registers, mean %.0f a bin" \
    [expr {$columns * $bin_rows}] [ord::dbu_to_microns $bin_width] [ord::dbu_to_microns $bin_height] $base \
    $registers $mean]

# Find the free place for a cell of some width nearest a target, row by row outwards
proc spare_nearest {target_x target_y width} {
    global free row_ys row_y0 row_height
    set start [expr {max(0, min([llength $row_ys] - 1, ($target_y - $row_y0) / $row_height))}]
    set left [expr {$target_x - $width / 2}]
    set best ""
    set best_cost 1e18
    for {set distance 0} {$distance <= [llength $row_ys]} {incr distance} {
        if {$distance * $row_height > $best_cost + $row_height} {
            break
        }
        foreach index [lsort -unique [list [expr {$start - $distance}] [expr {$start + $distance}]]] {
            if {$index < 0 || $index >= [llength $row_ys]} {
                continue
            }
            set y [lindex $row_ys $index]
            set rise [expr {abs($y + $row_height / 2 - $target_y)}]
            if {$rise >= $best_cost} {
                continue
            }
            foreach gap [dict get $free $y] {
                lassign $gap start_x end_x
                if {$end_x - $start_x < $width} {
                    continue
                }
                if {$start_x - $left + $rise >= $best_cost} {
                    break
                }
                set x [expr {min(max($left, $start_x), $end_x - $width)}]
                set x [expr {$start_x + (($x - $start_x) / $::site_width) * $::site_width}]
                set cost [expr {abs($x - $left) + $rise}]
                if {$cost < $best_cost} {
                    set best [list $x $y]
                    set best_cost $cost
                }
            }
        }
    }
    return $best
}

# Create each group's tie net, then its cells in the free sites nearest its target, largest
# first and the tie cell last, with every input on the tie net
set group 0
set spare_cells {}
set spare_area 0
set count [dict create]
foreach target $targets {
    set name [format spare_%02d $group]
    set tie_net [odb::dbNet_create $block ${name}_tie]
    foreach {kind master_name copies} $spare_kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set copy 0} {$copy < $copies} {incr copy} {
            set place [spare_nearest {*}$target [$master getWidth]]
            if {$place eq ""} {
                error "spares: no free site for $master_name near $target"
            }
            lassign $place x y
            set inst [odb::dbInst_create $block $master ${name}_$kind$copy]
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set free $y [spare_subtract [dict get $free $y] [list [list $x [expr {$x + [$master getWidth]}]]]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            if {$kind eq "tie"} {
                [$inst findITerm L] connect $tie_net
            }
            # Keep repair from removing or resizing the gates. A flop stays free,
            # because the tree builder stops on a flop with dont_touch.
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            lappend spare_cells [list $inst $x $y]
            dict incr count $kind
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        }
    }
    $tie_net setDoNotTouch 1
    incr group
}

# Legalise, and report how far the spares moved
detailed_placement
set moved 0
set farthest 0
foreach entry $spare_cells {
    lassign $entry inst x y
    lassign [$inst getLocation] now_x now_y
    set shift [expr {abs($now_x - $x) + abs($now_y - $y)}]
    if {$shift > 0} {
        incr moved
        set farthest [expr {max($farthest, $shift)}]
    }
}

# Report
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "spares: %d groups, %d at the bin centres and %d on the datapath" $group $base [expr {$group - $base}]]
puts "spares: [join [lmap {kind number} $count { string cat $kind " " $number }] {, }]"
puts [format "spares: %d cells, %.1f um2, %.2f%% of the %.0f um2 of standard cells, %.2f%% of the core" \
    [llength $spare_cells] [expr {$spare_area / $dbu2}] [expr {100.0 * $spare_area / $cell_area}] \
    [expr {$cell_area / $dbu2}] [expr {100.0 * $spare_area / $core_area}]]
puts [format "spares: legalisation moved %d spare cells, at most %.2f um" $moved [ord::dbu_to_microns $farthest]]
