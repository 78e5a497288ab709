# Release 1.1: route the changed nets with every other wire held

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# Read the nets to route
set patch_nets {}
set file [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco: net $name still has wires"
    }
    lappend patch_nets $net
}
close $file
puts "eco: [llength $patch_nets] nets to route"

# Hold every other routed net as special wiring, shape by shape, so that the router can neither
# move nor reroute it. The router's incremental round moves wires of any type otherwise.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring, $shapes shapes"

# Route on the layers chosen for the patch only
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) -clock $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(ECO_ROUTE_OUTPUT).drc.rpt -verbose 1

# Report each patch net's wire by layer
foreach net $patch_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "eco: FAIL, net [$net getName] has no route"
        continue
    }
    set lengths [dict create]
    set vias [dict create]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {![$shape isVia]} {
            set box [$shape getBox]
            set layer [[$shape getTechLayer] getName]
            set length [expr {max([$box dx], [$box dy]) / double([$block getDbUnitsPerMicron])}]
            if {[dict exists $lengths $layer]} {
                set length [expr {[dict get $lengths $layer] + $length}]
            }
            dict set lengths $layer $length
        } else {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            dict incr vias [[$via getBottomLayer] getName]
        }
    }
    set text {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend text [format "%s %.1f um" $layer [dict get $lengths $layer]]
    }
    foreach layer [lsort [dict keys $vias]] {
        lappend text "[dict get $vias $layer] vias up from $layer"
    }
    puts [format "eco_net: %-40s %s" [$net getName] [join $text ", "]]
}

write_def $::env(ECO_ROUTE_OUTPUT).def
