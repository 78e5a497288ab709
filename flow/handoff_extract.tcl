# Awka-AME parasitics for the hand-off

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Give the vias the platform's resistance, which the technology LEF lacks. The platform's
# settings need command units, which the first library sets.
read_liberty [lindex $::env(SLOW_LIB_FILES) 0]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract with the platform's rules, as sign-off does, so that the parasitics are sign-off's own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff: wrote $::env(HANDOFF_SPEF)"
