# Awka-AME clock tree report

# Print the insertion range and spread of each clock at both corners, registers and
# memories apart, and the memories' lead on the registers' mean
proc report_clock_trees {stage} {
    set macros {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isBlock]} {
                lappend macros [$master getName]
            }
        }
    }
    foreach clock {clk reg_clk} {
        foreach scene [loaded_scenes] {
            set registers {}
            set latest 0
            set memories {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
                if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    continue
                }
                set middle [expr {($early + $late) / 2}]
                if {[string match ICG* [get_property [$pin instance] ref_name]]} {
                    continue
                }
                if {[get_property [$pin instance] ref_name] in $macros} {
                    lappend memories [list [get_full_name $pin] $middle $late]
                } else {
                    lappend registers $middle
                    set latest [expr {max($latest, $late)}]
                }
            }
            set sorted [lsort -real $registers]
            set count [llength $sorted]
            set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
            puts [format "%s: %s %s %d registers, insertion %.1f to %.1f ps, mean %.1f, spread %.1f (%.1f over the middle 98%%), latest late %.1f" \
                $stage $clock $scene $count [lindex $sorted 0] [lindex $sorted end] $mean \
                [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
                [expr {[lindex $sorted [expr {$count * 99 / 100}]] - [lindex $sorted [expr {$count / 100}]]}] $latest]
            foreach memory $memories {
                lassign $memory name middle late
                puts [format "%s: %s %s memory %s at %.1f ps, %.1f ahead of the mean, latest late %.1f" \
                    $stage $clock $scene $name $middle [expr {$mean - $middle}] $late]
            }
        }
    }
}
