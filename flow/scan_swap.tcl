# Awka-AME scan flops

source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

source flow/trace.tcl

# Find the flops that have a scan twin
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_S?L$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# Keep the reset synchronisers plain, the stages behind rst_n and reg_rst_n
set synchroniser {}
set found 1
while {$found} {
    set found 0
    foreach inst $flops {
        if {[dict exists $synchroniser [$inst getName]]} {
            continue
        }
        lassign [net_source [[$inst findITerm D] getNet]] kind source
        if {($kind eq "port" && $source in {rst_n reg_rst_n})
            || ($kind eq "inst" && [dict exists $synchroniser [$source getName]])} {
            dict set synchroniser [$inst getName] 1
            set found 1
        }
    }
}
puts "scan: [dict size $synchroniser] reset synchroniser flops stay plain: [dict keys $synchroniser]"
if {[dict size $synchroniser] < 4} {
    error "scan: expected two stages in each of the two reset synchronisers"
}

# Swap every other flop for the scan flop of the same drive and threshold
set swapped 0
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $synchroniser $name]} {
        continue
    }
    regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set scan_flop [odb::dbInst_create $block $scan_master "${name}.scan"]
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan: swapped $swapped flops to SDFH"

source flow/supply.tcl

write_db $::env(RESULTS_DIR)/scan.odb
write_def $::env(RESULTS_DIR)/scan.def
