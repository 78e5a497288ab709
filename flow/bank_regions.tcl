# Awka-AME memory registers

source flow/trace.tcl
set block [ord::get_db_block]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]

proc is_flop {inst} {
    return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# Find the side of a memory that its signal pins stand on
proc pin_side {memory} {
    set box [$memory getBBox]
    foreach iterm [$memory getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            return [expr {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
        }
    }
}

# Find the flops that load a memory's read data or drive its other pins
proc memory_registers {memory} {
    set found {}
    foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell ne $memory && [is_flop $cell] && [[$load getMTerm] getName] eq "D"} {
                    lappend found $cell
                }
            }
        } else {
            lassign [net_source $net] kind source
            if {$kind eq "inst" && [is_flop $source]} {
                lappend found $source
            }
        }
    }
    return [lsort -unique $found]
}

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}

# Count each flop's memories, so that flops shared by several banks stay free
set owners [dict create]
foreach memory $memories {
    set registers [memory_registers $memory]
    dict set registers_of $memory $registers
    foreach cell $registers {
        dict incr owners [$cell getName]
    }
}

# Keep each memory's own registers in its half of the channel that its pins face, in a box at the
# foot of the pin edge that holds them at half density. The rest of the channel stays free for
# other logic, which the placer keeps out of the box.
foreach memory $memories {
    set box [$memory getBBox]
    set side [pin_side $memory]
    set edge [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
    set far [expr {$side eq "east" ? [lindex [ord::get_core_area] 2] : [lindex [ord::get_core_area] 0]}]
    set far [ord::microns_to_dbu $far]
    set shared 0
    foreach other $memories {
        set other_box [$other getBBox]
        if {$other eq $memory || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        if {$side eq "east" && [$other_box xMin] >= $edge && [$other_box xMin] <= $far} {
            set far [$other_box xMin]
            set shared [expr {[pin_side $other] eq "west"}]
        }
        if {$side eq "west" && [$other_box xMax] <= $edge && [$other_box xMax] >= $far} {
            set far [$other_box xMax]
            set shared [expr {[pin_side $other] eq "east"}]
        }
    }
    set reach [expr {abs($far - $edge) / ($shared ? 2 : 1) - ($shared ? 0 : $halo)}]
    if {$side eq "east"} {
        set x0 [expr {$edge + $halo}]
        set x1 [expr {$edge + $reach}]
    } else {
        set x0 [expr {$edge - $reach}]
        set x1 [expr {$edge - $halo}]
    }
    set own {}
    set area 0
    foreach cell [dict get $registers_of $memory] {
        if {[dict get $owners [$cell getName]] == 1} {
            lappend own $cell
            set area [expr {$area + [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight]}]
        }
    }
    set height [expr {min([$box yMax] - [$box yMin], int(2.0 * $area / ($x1 - $x0)) + $halo)}]
    set name [string map {. _} [$memory getName]]_registers
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [$box yMin] $x1 [expr {[$box yMin] + $height}]
    set group [odb::dbGroup_create $region $name]
    foreach cell $own {
        $group addInst $cell
    }
    puts [format "place: %d registers of %s kept in %.2f x %.2f um beside its pins" [llength $own] \
        [$memory getName] [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns $height]]
}
