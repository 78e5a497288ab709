# Awka-AME power grid

source flow/load.tcl

# Join the supply nets
source flow/supply.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid of M1 rails doubled on M2, M5 to M7 straps, and M8 and M9 straps that
# carry the supply in from the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps stand at a quarter of the kit's pitch, because the single-cut stacks down to the
# M2 rails and the rails themselves set most of the drop.
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 0.8 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid core -layer M9 -width 0.8 -pitch 2.7 -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts of the default array stand 34 nm apart, where the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the GDS wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Give each memory straps of its own over its M4 supply pins, dense enough for its current
proc memory_grid {name cells m5_pitch m6_pitch m7_pitch} {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo 2.0 -grid_over_boundary
    add_pdn_stripe -grid $name -layer M5 -width 0.12 -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
    add_pdn_stripe -grid $name -layer M6 -width 0.288 -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
    add_pdn_stripe -grid $name -layer M7 -width 0.544 -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $name -layers {M7 M8}
}
memory_grid register_file_grid fakeregfile_64x64 1.08 2.16 2.7
memory_grid half_window_grid fakeram_256x64 2.16 2.7 5.4
memory_grid window_grid fakeram_256x128 2.16 5.4 5.4

pdngen -failed_via_report $::env(RESULTS_DIR)/pdn_failed_vias.rpt

write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
