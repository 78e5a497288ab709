# Awka-AME pins of a released abstract

# Read the pins of the released abstract, one layer and shape each
set channel [open $::env(FLOORPLAN_PINS_LEF)]
set text [read $channel]
close $channel
set units [$block getDefUnits]
set released [dict create]

# Walk the abstract line by line: a PIN entry runs to its END line, and its PORT holds one LAYER
# and one RECT. A regular expression with a back reference over the whole text took minutes.
set name ""
foreach line [split $text "\n"] {
    if {$name eq ""} {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set body {}
        }
        continue
    }
    if {$line eq "  END $name"} {
        set body [join $body "\n"]
        if {![regexp {USE (POWER|GROUND) ;} $body]} {
            if {![regexp {^\s*PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s+END\s*$} \
                    [string range $body [string first PORT $body] end] -> layer x0 y0 x1 y1]} {
                error "floorplan: cannot read the shape of pin $name in $::env(FLOORPLAN_PINS_LEF)"
            }
            dict set released $name [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
        }
        set name ""
        continue
    }
    lappend body $line
}
if {$name ne ""} {
    error "floorplan: pin $name has no END in $::env(FLOORPLAN_PINS_LEF)"
}

# Spread the released pins over a new outline, keeping their edges, order and layers. The pins
# lie on the 48 nm tracks of M4 and M5.
if {[info exists ::env(FLOORPLAN_PINS_SPREAD)] && $::env(FLOORPLAN_PINS_SPREAD) ne ""} {
    source flow/floorplan_pins_spread.tcl
    if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $text -> released_width released_height]} {
        error "floorplan: no SIZE in $::env(FLOORPLAN_PINS_LEF)"
    }
    set released [spread_pins $released [list 0 0 $released_width $released_height] $plan_die \
        $plan_west_pins $plan_east_pins 0.048]
}

# Give each port the released layer and shape in place of any pin it has, keeping a pin that
# the floorplan fixed as fixed
set tech [ord::get_db_tech]
set taken 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $released $name]} {
        error "floorplan: port $name has no pin in $::env(FLOORPLAN_PINS_LEF)"
    }
    set status PLACED
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "FIRM"} {
            set status FIRM
        }
        odb::dbBPin_destroy $bpin
    }
    lassign [dict get $released $name] layer x0 y0 x1 y1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
    incr taken
}
if {$taken != [dict size $released]} {
    error "floorplan: [dict size $released] pins in $::env(FLOORPLAN_PINS_LEF), $taken ports in the design"
}
puts "floorplan: $taken pins taken from $::env(FLOORPLAN_PINS_LEF)"
