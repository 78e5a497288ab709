# Release 1.1: the spliced layout as a database and a netlist

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_FINISH_DEF)
set block [ord::get_db_block]

# Every signal net with two or more pins must have wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        puts "eco: FAIL, net [$net getName] has $pins pins and no wires"
        incr unrouted
    }
}
if {$unrouted} {
    error "eco: $unrouted nets without wires"
}
puts "eco: every net with two or more pins has wires"

# Wire of the new layout
set length 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr length [[$net getWire] getLength]
    }
}
puts [format "eco: wire of the new layout %.1f um" [expr {$length / double([$block getDbUnitsPerMicron])}]]

write_db $::env(ECO_FINISH_OUTPUT).odb
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(ECO_FINISH_OUTPUT).v
