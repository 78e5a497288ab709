# Release 1.1 netlist change on the spare cells

# Read the kit, the fast corner and the released layout, timed in mode func on its extracted
# wires, where its hold is tightest
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
define_corners fast
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $::env(LOAD_DB)
read_spef $::env(ECO_EDIT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_EDIT_SDC)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set output $::env(ECO_EDIT_OUTPUT)
set changed_nets [dict create]
set used_spares {}
set report [open $output.spares.rpt w]

# Look up an instance, a pin's net and the cell that drives a net, failing on any surprise
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc driver {net {master_pattern *}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match $master_pattern [[$inst getMaster] getName]]} {
                error "eco: [$net getName] is driven by [[$inst getMaster] getName], expected $master_pattern"
            }
            return $inst
        }
    }
    error "eco: [$net getName] has no driving cell"
}

proc loads_of {net master_pattern pin} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match $master_pattern [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
            lappend found $inst
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {dbu} {
    return [format %.2f [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]]
}

# Record a net whose pins change, so that its wires are routed again
proc touch {net} {
    dict set ::changed_nets [$net getName] 1
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# Take the free spare of a kind nearest the cells that it joins. A spare is free while every
# input is on its group's tie net and its output is open.
proc spare {kind purpose near} {
    set target [centroid $near]
    set best ""
    set best_distance 0
    foreach inst $::spare_cells {
        set name [$inst getName]
        if {![regexp "^spare_(\\d+)_${kind}\\d+$" $name -> group] || [lsearch -exact $::used_spares $name] >= 0} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    set free 0
                }
            } elseif {$net eq "NULL" || [$net getName] ne "spare_${group}_tie"} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        set here [distance [centre $inst] $target]
        if {$best eq "" || $here < $best_distance} {
            set best $inst
            set best_distance $here
        }
    }
    if {$best eq ""} {
        error "eco: no free spare of kind $kind for $purpose"
    }
    lappend ::used_spares [$best getName]
    $best setDoNotTouch 0
    regexp {^spare_(\d+)_} [$best getName] -> group
    [$::block findNet spare_${group}_tie] setDoNotTouch 0
    lassign [centre $best] x y
    puts $::report [format "%-20s %-16s %-30s at (%s, %s) um, %s um from its logic" [$best getName] \
        [[$best getMaster] getName] $purpose [um $x] [um $y] [um $best_distance]]
    return $best
}

# Wire each new gate's inputs and output
proc gate {kind purpose near inputs output} {
    set inst [spare $kind $purpose $near]
    foreach {pin net} $inputs {
        connect $inst $pin $net
    }
    foreach {pin net} $output {
        connect $inst $pin $net
    }
    return $inst
}

# Find the chain link into a flop: the net at its scan input and its scan enable
proc scan_link {inst} {
    return [list [pin_net $inst SI] [pin_net $inst SE]]
}

# A scanned stage: D = scan_en ? previous stage : function, so that the stage inverts as every
# SDFH stage does, since the flop's only output is QN
proc scanned_flop {purpose near clock function next_stage} {
    lassign [scan_link $next_stage] previous enable
    set flop [spare flop "$purpose flop" $near]
    set here [list $flop]
    set enable_n [new_net eco_${purpose}_scan_en_n]
    set shift_term [new_net eco_${purpose}_shift_n]
    set function_term [new_net eco_${purpose}_function_n]
    set data [new_net eco_${purpose}_d]
    set state_n [new_net eco_${purpose}_qn]
    gate inv "$purpose scan_en_n" $here [list A $enable] [list Y $enable_n]
    gate nand "$purpose shift term" $here [list A $enable B $previous] [list Y $shift_term]
    gate nand "$purpose function term" $here [list A $enable_n B $function] [list Y $function_term]
    gate nand "$purpose scan mux" $here [list A $shift_term B $function_term] [list Y $data]
    connect $flop D $data
    connect $flop CLK $clock
    connect $flop QN $state_n
    connect $next_stage SI $state_n
    return $flop
}

# Nearest flop of a list to a point
proc nearest {insts near} {
    set target [centroid $near]
    set best ""
    foreach inst $insts {
        set here [distance [centre $inst] $target]
        if {$best eq "" || $here < $best_distance} {
            set best $inst
            set best_distance $here
        }
    }
    return $best
}

# Worst hold slack at the fast corner of the flops on a leaf net, at their data and scan inputs
proc leaf_hold {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin {D SI} {
            if {[$inst findITerm $pin] ne "NULL"} {
                lappend pins [get_pins -quiet "[$inst getName]/$pin"]
            }
        }
    }
    set paths [find_timing_paths -path_delay min -to [concat {*}$pins] -group_path_count 1 -endpoint_path_count 1 \
        -corner fast]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# The flop of a register nearest the logic whose leaf has hold to spare at the fast corner, since
# the new flop's pin and wire delay that leaf a little
proc quiet_nearest {insts near} {
    set target [centroid $near]
    set ranked [lsort -real -index 1 [lmap inst $insts { list $inst [distance [centre $inst] $target] }]]
    foreach entry $ranked {
        set inst [lindex $entry 0]
        set leaf [pin_net $inst CLK]
        set slack [leaf_hold $leaf]
        if {$slack >= $::env(ECO_LEAF_HOLD_PS)} {
            puts [format "eco: %s on leaf %s, worst hold there %.2f ps at FF" [$inst getName] [$leaf getName] $slack]
            return $inst
        }
        puts [format "eco: leaf %s of %s has %.2f ps of hold at FF, too little" [$leaf getName] [$inst getName] $slack]
    }
    error "eco: no leaf with hold to spare"
}

proc register_bits {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "eco: no register matches $pattern"
    }
    return $found
}

puts "eco: taking the nets of the released logic"

# Spare cells, by name
set spare_cells {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spare_cells $inst
    }
}
puts "eco: [llength $spare_cells] spare cells"

# Register side: SEARCH write select, its complement and the reset, from live_search[0]
set live_bit0 [instance {u_regs.live_search[0]$_DFFE_PP_}]
set live_next [driver [pin_net $live_bit0 D] AO32x1*]
set search_write [pin_net $live_next A1]
set search_write_n [pin_net $live_next B2]
set register_run [pin_net $live_next A3]
set register_reset [pin_net [driver $register_run INVx*] A]
set write_select [driver $search_write AO32x1*]
set search_address_n [pin_net [driver [pin_net $write_select A1] INVx*] A]

# Write data bit 14, behind its input buffer
set wdata_port [$block findBTerm {reg_wdata[14]}]
set wdata_loads [[$wdata_port getNet] getITerms]
if {[llength $wdata_loads] != 1} {
    error "eco: reg_wdata\[14\] has [llength $wdata_loads] loads, expected its input buffer"
}
set wdata14 [pin_net [[lindex $wdata_loads 0] getInst] Y]

# Committed copy: load enable, its complement and the select of the live registers, from bit 256
set committed_bit0 [instance {u_regs.committed[256]$_DFFE_PP_}]
set committed_next [driver [pin_net $committed_bit0 D] AO32x1*]
set commit_load [pin_net $committed_next A1]
set commit_user [pin_net $committed_next A2]
set commit_load_n [pin_net $committed_next B2]

# Snapshot: the core's run term, from bit 256
set snapshot_bit0 [instance {u_regs.snapshot[256]$_DFF_P_}]
set snapshot_next [driver [pin_net $snapshot_bit0 D] AND2x*]
set core_run [pin_net [driver [pin_net $snapshot_next B] BUFx*] A]

# Cost stage: the candidate-first flag enters the abandon decision at one gate, beside the live
# term and after the compare
set first_flop [instance {u_datapath.u_sad_cost.cost_cand_first$_DFFE_PP_}]
set first_n [pin_net $first_flop QN]
set abandon_gate [loads_of $first_n OA211x* B]
if {[llength $abandon_gate] != 1} {
    error "eco: the candidate-first flag reaches [llength $abandon_gate] OA211 gates, expected one"
}
set last_flop [instance {u_datapath.u_sad_cost.cost_last$_DFFE_PP_}]
set last_inverter [loads_of [pin_net $last_flop QN] INVx* A]
if {[llength $last_inverter] != 1} {
    error "eco: cost_last has [llength $last_inverter] inverters, expected one"
}
set cost_last [pin_net [lindex $last_inverter 0] Y]

# Read data: bit 14's final inverter and the terms of ID and of the read itself
set read14 [instance {u_regs.reg_rdata[14]$_SDFF_PP0_}]
set read14_inverter [driver [pin_net $read14 D] INVx*]
set read14_rest [pin_net $read14_inverter A]
set read14_terms [driver $read14_rest AND5x*]
set id_none [pin_net $read14_terms E]
set id_gate [driver $id_none OR3x*]
set id_address_high [pin_net $id_gate A]
set id_address_low [pin_net $id_gate B]
set read_none [pin_net $id_gate C]
set read0 [instance {u_regs.reg_rdata[0]$_SDFF_PP0_}]
set read0_inverter [driver [pin_net $read0 D] INVx*]
set read0_none [pin_net $read0_inverter A]
set read1 [instance {u_regs.reg_rdata[1]$_SDFF_PP0_}]
set read1_value [pin_net $read1 D]
driver $read1_value INVx*

foreach {name net} [list search_write $search_write search_write_n $search_write_n register_reset $register_reset \
        search_address_n $search_address_n wdata14 $wdata14 commit_load $commit_load commit_user $commit_user \
        commit_load_n $commit_load_n core_run $core_run first_n $first_n cost_last $cost_last \
        read14_rest $read14_rest id_address_high $id_address_high id_address_low $id_address_low \
        read_none $read_none read0_none $read0_none read1_value $read1_value] {
    puts [format "eco: %-16s %s" $name [$net getName]]
}

# Register-side bit: live = search_write ? wdata[14] & run : live
puts "eco: register-side bit"
set live_bits [register_bits {^u_regs\.live_search\\?\[}]
set live_next_stage [quiet_nearest $live_bits $live_bits]
set live_clock [pin_net $live_next_stage CLK]
set live_near [list $live_next_stage]
set live_run [new_net eco_live_run]
set live_data_n [new_net eco_live_data_n]
set live_function [new_net eco_live_function]
gate inv "live run" $live_near [list A $register_reset] [list Y $live_run]
gate nand "live data_n" $live_near [list A $wdata14 B $live_run] [list Y $live_data_n]
set live_flop [scanned_flop live $live_near $live_clock $live_function $live_next_stage]
set live_n [pin_net $live_flop QN]
gate aoi "live hold mux" [list $live_flop] [list A1 $search_write A2 $live_data_n B1 $search_write_n B2 $live_n] \
    [list Y $live_function]

# Committed copy: committed = load ? user & live : committed
puts "eco: committed copy"
set committed_bits [register_bits {^u_regs\.committed\\?\[2(5[6-9]|6[0-5])\\?\]}]
set committed_next_stage [quiet_nearest $committed_bits $committed_bits]
set committed_clock [pin_net $committed_next_stage CLK]
set committed_near [list $committed_next_stage]
set live_value [new_net eco_live]
set committed_data_n [new_net eco_committed_data_n]
set committed_function [new_net eco_committed_function]
set committed_flop [scanned_flop committed $committed_near $committed_clock $committed_function $committed_next_stage]
set committed_n [pin_net $committed_flop QN]
gate inv "live" [list $committed_flop] [list A $live_n] [list Y $live_value]
gate nand "committed data_n" [list $committed_flop] [list A $commit_user B $live_value] [list Y $committed_data_n]
gate aoi "committed hold mux" [list $committed_flop] \
    [list A1 $commit_load A2 $committed_data_n B1 $commit_load_n B2 $committed_n] [list Y $committed_function]

# Snapshot bit, beside the cost stage: snapshot = run & committed
puts "eco: snapshot bit"
set snapshot_bits [register_bits {^u_regs\.snapshot\\?\[}]
set snapshot_next_stage [quiet_nearest $snapshot_bits $abandon_gate]
set snapshot_clock [pin_net $snapshot_next_stage CLK]
set snapshot_near [list $snapshot_next_stage]
set core_stop [new_net eco_core_stop]
set snapshot_function [new_net eco_snapshot_function]
set snapshot_flop [scanned_flop snapshot $snapshot_near $snapshot_clock $snapshot_function $snapshot_next_stage]
set exit_on [pin_net $snapshot_flop QN]
gate inv "core stop" [list $snapshot_flop] [list A $core_run] [list Y $core_stop]
gate nor "snapshot data" [list $snapshot_flop] [list A $committed_n B $core_stop] [list Y $snapshot_function]

# Abandon: the candidate-first input becomes !first & (last | !early_exit_off)
puts "eco: abandon term"
set abandon_gate [lindex $abandon_gate 0]
set allowed_n [new_net eco_abandon_allowed_n]
set allowed [new_net eco_abandon_allowed]
gate oai "abandon allowed_n" [list $abandon_gate] [list A1 $cost_last A2 $exit_on B1 $first_n B2 $first_n] \
    [list Y $allowed_n]
gate inv "abandon allowed" [list $abandon_gate] [list A $allowed_n] [list Y $allowed]
connect $abandon_gate B $allowed

# Read of bit 14: rdata[14] |= reading & SEARCH & live. The old final inverter now gives the
# complement of the SEARCH read term.
puts "eco: read of bit 14"
set search_read [new_net eco_search_read]
set read14_value [new_net eco_read14]
gate nor "SEARCH read" [list $read14_inverter] [list A $read_none B $search_address_n] [list Y $search_read]
connect $read14_inverter A $search_read
set search_read_n [pin_net $read14_inverter Y]
gate oai "read 14" [list $read14] [list A1 $read14_rest A2 $read14_rest B1 $search_read_n B2 $live_n] \
    [list Y $read14_value]
connect $read14 D $read14_value

# ID 0x414D4502: bit 0 drops the ID term and bit 1 takes it. The ID read term is rebuilt from
# the inputs of the released one, whose net reaches M6, and the old final inverter of bit 0 now
# gives the address part of its complement.
puts "eco: ID"
set id_address [new_net eco_id_address]
set id_read [new_net eco_id_read]
gate nor "ID address" [list $read0_inverter] [list A $id_address_high B $id_address_low] [list Y $id_address]
connect $read0_inverter A $id_address
set id_address_n [pin_net $read0_inverter Y]
gate nor "ID read" [list $read0] [list A $id_address_n B $read_none] [list Y $id_read]
set read0_value [new_net eco_read0]
set read1_value_n [new_net eco_read1_n]
set read1_new [new_net eco_read1]
gate nor "read 0" [list $read0] [list A $read0_none B $id_read] [list Y $read0_value]
connect $read0 D $read0_value
gate nor "read 1_n" [list $read1] [list A $read1_value B $id_read] [list Y $read1_value_n]
gate inv "read 1" [list $read1] [list A $read1_value_n] [list Y $read1_new]
connect $read1 D $read1_new

close $report

# The new stages go before the flops whose scan input they took
set stages [open $output.stages w]
foreach {flop next_stage} [list $live_flop $live_next_stage $committed_flop $committed_next_stage \
        $snapshot_flop $snapshot_next_stage] {
    puts $stages "[$flop getName] [$next_stage getName]"
}
close $stages

set nets [open $output.nets w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $nets $name
}
close $nets
puts "eco: [llength $used_spares] spares used, [dict size $changed_nets] nets changed"

# Check that no spare input is left on a net without a driver
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers + [llength [$net getBTerms]] == 0 || $drivers > 1} {
        error "eco: net $name has $drivers drivers"
    }
}

# Wire of the released layout, and of the nets that the patch routes again
proc wire_length {nets} {
    set length 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    return [format %.1f [expr {$length / double([$::block getDbUnitsPerMicron])}]]
}
set signal_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend signal_nets $net
    }
}
set touched_nets [lmap name [dict keys $changed_nets] { $block findNet $name }]
puts "eco: wire of the released layout [wire_length $signal_nets] um, of the changed nets [wire_length $touched_nets] um"

# Take the wires off every changed net: they are routed afresh from the DEF. None may have a
# wire or via above the patch's top layer, which stays as released.
set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set frozen_nets 0
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > $top_level} {
            puts "eco: FAIL, changed net $name has wires above $::env(ECO_TOP_LAYER)"
            incr frozen_nets
            break
        }
    }
    odb::dbWire_destroy $wire
}
if {$frozen_nets} {
    error "eco: $frozen_nets changed nets reach the frozen layers"
}

write_db $output.odb
write_def $output.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $output.v
