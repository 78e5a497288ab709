# Faulty placed designs for the placed-design check

read_db $::env(BAD_FROM)
set block [ord::get_db_block]
set first [$block findInst u_win_bank0.u_macro]
set box [$first getBBox]

# Overlap two memories, or cut the supply wires over one
if {$::env(BAD_KIND) eq "overlap"} {
    set second [$block findInst u_win_bank1.u_macro]
    $second setPlacementStatus PLACED
    $second setLocation [expr {[$box xMin] + [$box getDX] / 2}] [$box yMin]
    $second setPlacementStatus FIRM
    puts "bad: u_win_bank1 moved half over u_win_bank0"
} else {
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                    odb::dbSBox_destroy $shape
                    incr removed
                }
            }
        }
    }
    puts "bad: $removed supply shapes over u_win_bank0 removed"
}
write_db $::env(BAD_TO)
