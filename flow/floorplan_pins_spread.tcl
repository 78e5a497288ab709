# Awka-AME pins of a released abstract spread over a new outline

# Each pin keeps its edge, layer, shape and order, and moves along its edge in proportion to the
# span that the rule of 1.0 gives that edge: the edge less 2 um at each corner on the north and
# south, and on the west and east from the core's south edge to the halo below the lowest memory
# that touches that side. The memory row is the same in both outlines, so the released span's
# top lies as far below the released die's top as the new one does below the new die's top.
proc spread_pins {released old_die new_die west_span east_span pitch} {
    set units [$::block getDefUnits]
    lassign $old_die old_x0 old_y0 old_x1 old_y1
    lassign $new_die new_x0 new_y0 new_x1 new_y1
    set old_width [expr {round(($old_x1 - $old_x0) * $units)}]
    set old_height [expr {round(($old_y1 - $old_y0) * $units)}]
    set new_width [expr {round(($new_x1 - $new_x0) * $units)}]
    set new_height [expr {round(($new_y1 - $new_y0) * $units)}]
    set step [expr {round($pitch * $units)}]

    # Spans along each edge, released and new, in database units
    foreach {side span} [list west $west_span east $east_span] {
        lassign $span low high
        set low [expr {round($low * $units)}]
        set high [expr {round($high * $units)}]
        dict set spans $side [list [expr {$low}] [expr {$old_height - ($new_height - $high)}] $low $high]
    }
    set corner [expr {round(2.0 * $units)}]
    dict set spans north [list $corner [expr {$old_width - $corner}] $corner [expr {$new_width - $corner}]]
    dict set spans south [dict get $spans north]

    # Sort the pins by edge and by place along it
    set edges [dict create]
    dict for {name shape} $released {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 == 0} {
            set side west
            set along [expr {($y0 + $y1) / 2}]
        } elseif {$x1 == $old_width} {
            set side east
            set along [expr {($y0 + $y1) / 2}]
        } elseif {$y0 == 0} {
            set side south
            set along [expr {($x0 + $x1) / 2}]
        } elseif {$y1 == $old_height} {
            set side north
            set along [expr {($x0 + $x1) / 2}]
        } else {
            error "floorplan: pin $name lies on no edge of the released abstract"
        }
        dict lappend edges $side [list $along $name]
    }

    # Map each centre into the new span on the pin grid, keeping the released phase, and push a
    # pin that would come within a pitch of the one before it along, so that the order holds
    set moved [dict create]
    dict for {side pins} $edges {
        lassign [dict get $spans $side] old_low old_high new_low new_high
        set scale [expr {double($new_high - $new_low) / ($old_high - $old_low)}]
        set last ""
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin along name
            set phase [expr {$along % $step}]
            set target [expr {$new_low + ($along - $old_low) * $scale}]
            set centre [expr {round(($target - $phase) / double($step)) * $step + $phase}]
            if {$last ne "" && $centre < $last + $step} {
                set centre [expr {$last + $step}]
            }
            set last $centre
            lassign [dict get $released $name] layer x0 y0 x1 y1
            switch $side {
                west {
                    set half [expr {($y1 - $y0) / 2}]
                    dict set moved $name [list $layer 0 [expr {$centre - $half}] [expr {$x1 - $x0}] [expr {$centre + $y1 - $y0 - $half}]]
                }
                east {
                    set half [expr {($y1 - $y0) / 2}]
                    dict set moved $name [list $layer [expr {$new_width - ($x1 - $x0)}] [expr {$centre - $half}] $new_width [expr {$centre + $y1 - $y0 - $half}]]
                }
                south {
                    set half [expr {($x1 - $x0) / 2}]
                    dict set moved $name [list $layer [expr {$centre - $half}] 0 [expr {$centre + $x1 - $x0 - $half}] [expr {$y1 - $y0}]]
                }
                north {
                    set half [expr {($x1 - $x0) / 2}]
                    dict set moved $name [list $layer [expr {$centre - $half}] [expr {$new_height - ($y1 - $y0)}] [expr {$centre + $x1 - $x0 - $half}] $new_height]
                }
            }
        }
        if {$last > $new_high} {
            error "floorplan: the $side pins run past their span, to [expr {double($last) / $units}] um"
        }
        puts [format "floorplan: %d %s pins spread over %.3f to %.3f um" [llength $pins] $side \
            [expr {double($new_low) / $units}] [expr {double($new_high) / $units}]]
    }
    return $moved
}
