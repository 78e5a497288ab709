# Awka-AME clock tree

source flow/load.tcl
source flow/clock_tree.tcl
source flow/clock_report.tcl
source flow/stage_report.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set ::clock_trunk_cells {}

# Take the memories off the clock until the register tree stands
set memory_pins {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend memory_pins $iterm
    }
}
foreach iterm $memory_pins {
    $iterm disconnect
}

# Take off the clock gates that clock memories alone, where the memories' clocks are gated,
# so that each stands beside its memory behind the memory's tap
set memory_gates {}
if {[info exists ::env(CTS_MEMORY_GATES)] && $::env(CTS_MEMORY_GATES)} {
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        set gate [$iterm getInst]
        if {![is_clock_gate $gate] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set loads [lsearch -all -inline -not [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
        if {[llength $loads] && [llength [lsearch -all -inline -not [lmap load $loads { [[$load getInst] getMaster] isBlock }] 1]] == 0} {
            lappend memory_gates $gate
            $iterm disconnect
        }
    }
}

# Build both trunks, and a tap beside each memory
build_trunk clk $::env(CTS_CLK_FANOUTS) $::env(CTS_TRUNK_CELLS)
build_trunk reg_clk $::env(CTS_REG_CLK_FANOUTS) $::env(CTS_TRUNK_CELLS)
if {[llength $memory_pins]} {
    add_memory_taps clk $memory_pins $::env(CTS_MEMORY_TAP_CELL)
}
if {[llength $memory_gates]} {
    add_memory_gate_taps clk $memory_gates $::env(CTS_TRUNK_CELLS) $::env(CTS_MEMORY_TAP_CELL)
}
if {[info exists ::env(CTS_GATE_CELL)]} {
    prepare_gates clk $::env(CTS_GATE_CELL) $memory_gates
}
if {[info exists ::env(CTS_TRUNK_NODES)]} {
    add_trunk_nodes clk $::env(CTS_TRUNK_NODES) [lindex $::env(CTS_TRUNK_CELLS) 1]
}
if {[info exists ::env(CTS_TRUNK_NODE_QUERY)] && $::env(CTS_TRUNK_NODE_QUERY) ne ""} {
    add_trunk_nodes clk [trunk_node_boxes $::env(CTS_TRUNK_NODE_QUERY)] [lindex $::env(CTS_TRUNK_CELLS) 1]
}
detailed_placement

# Build a tree under each leaf and each clock gate
set tree_nets {}
foreach clock {clk reg_clk} {
    lappend tree_nets {*}$::clock_leaves($clock)
    foreach gate $::clock_gates($clock) {
        lappend tree_nets [[$gate findITerm GCLK] getNet]
    }
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -buf_list $::env(CTS_BUF_LIST) \
    -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
clock_retime

# Balance the leaves, gates and memory taps
foreach clock {clk reg_clk} {
    balance_clock $clock $::env(CTS_BALANCE_TOLERANCE) $::env(CTS_MEMORY_ADVANCE)
}
detailed_placement
foreach inst $::clock_trunk_cells {
    $inst setDoNotTouch 1
    [[$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]] getNet] setDoNotTouch 1
}
clock_retime

# Join the scan links again along the tree, and legalise the moved port cells
source flow/scan_restitch.tcl
detailed_placement
clock_retime

# Report the trees
report_clock_trees cts
write_db $::env(RESULTS_DIR)/clock_tree.odb

# Time the ports against the tree, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
source flow/supply.tcl

# Report
estimate_parasitics -placement
report_clock_trees cts_repaired
report_stage cts

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
