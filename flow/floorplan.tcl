# Awka-AME floorplan

source flow/load.tcl
source $::env(PLAN_TCL)
set block [ord::get_db_block]

# Make the outline of the plan
initialize_floorplan -die_area $plan_die -core_area $plan_core -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place each memory, found by master, where the plan puts its instance
set planned [dict create]
foreach {role entry} [array get plan_memory] {
    dict set planned [lindex $entry 0] [lrange $entry 1 end]
}
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $planned $name]} {
        error "floorplan: memory $name ([[$inst getMaster] getName]) has no place in the plan"
    }
    lassign [dict get $planned $name] x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != [array size plan_memory]} {
    error "floorplan: placed $placed memories of [array size plan_memory] in the plan"
}
puts "floorplan: placed $placed memories"

# Keep the halos free of cells
lassign $plan_halo halo_x halo_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}] [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}] \
            [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
    }
}

# Cut rows around the memories and tap every row
tapcell \
    -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Enter the core clock at the middle of the south edge
lassign $plan_die die_x0 die_y0 die_x1 die_y1
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list [expr {($die_x0 + $die_x1) / 2}] $die_y0] \
    -force_to_die_boundary

# Put each interface on its edge
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
lassign $plan_west_pins west_y0 west_y1
lassign $plan_east_pins east_y0 east_y1
set_io_pin_constraint -pin_names [port_names {ref_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {cu_*}] -region left:$west_y0-$west_y1
set_io_pin_constraint -pin_names [port_names {res_*}] -region right:$east_y0-$east_y1
set_io_pin_constraint -pin_names [port_names {reg_* scan_* rst_n}] -region bottom:*
if {[info exists ::env(FLOORPLAN_PINS_LEF)]} {
    source flow/floorplan_pins.tcl
} else {
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2
}

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
report_design_area
