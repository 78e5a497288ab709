# Awka-AME 1.2 GHz grade: slack by class of path, at one corner and mode

source flow/handoff_load.tcl
set_thread_count 2
set output [open $::env(GRADE_TIMING_REPORT) w]
set title "$::env(HANDOFF_VIEW) $::env(HANDOFF_MODE)"

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return "unconstrained"
    }
    set path [lindex $paths 0]
    return [format "%.2f (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc line {name value} {
    puts $::output [format "%-34s %s" "$::title $name" $value]
}

# Whole layout
set scene [sta::find_scene $corner]
line "setup worst" [format %.2f [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
line "hold worst" [format %.2f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]

# The one-cycle cost loop: running cost and best register
set loop [get_pins {u_datapath.u_sad_cost.running*/D u_datapath.u_sad_cost.best_*/D}]
line "cost loop setup" [worst max -to $loop]
line "cost loop hold" [worst min -to $loop]

# SRAM reads, from each memory's read data to the registers beside it
set memories [get_cells {u_win_bank*.u_macro u_half_bank*.u_macro u_quarter_bank*.u_macro u_cu_buffer.u_macro}]
set read_pins [get_pins -of_objects $memories -filter "direction == output"]
line "SRAM read setup" [worst max -through $read_pins]
line "SRAM read hold" [worst min -through $read_pins]

# Clock-gate enables
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICGx*"] -filter "direction == input && name == ENA"]
line "clock-gate enable setup" [worst max -to $enables]
line "clock-gate enable hold" [worst min -to $enables]

# Ports by interface
foreach {name inputs outputs} {
    ref {ref_valid ref_data[*]} {ref_ready}
    cu {cu_valid cu_data[*]} {cu_ready}
    res {res_ready} {res_valid res_data[*]}
    reg {reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}
} {
    line "$name inputs setup" [worst max -from [get_ports $inputs]]
    line "$name inputs hold" [worst min -from [get_ports $inputs]]
    line "$name outputs setup" [worst max -to [get_ports $outputs]]
    line "$name outputs hold" [worst min -to [get_ports $outputs]]
}
puts $output "$title end"
close $output
puts "grade_timing: wrote $::env(GRADE_TIMING_REPORT)"
