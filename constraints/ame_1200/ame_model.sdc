# Awka-AME 1.2 GHz grade, constraints for the timing views

# Take the mode of the view, func unless HANDOFF_MODEL_MODE names another, with the input drivers
# off the clock ports, because the top drives these pins from its own clock tree and a view must
# not carry a driver's delay in its arcs.
set model_mode func
if {[info exists ::env(HANDOFF_MODEL_MODE)]} {
    set model_mode $::env(HANDOFF_MODEL_MODE)
}
set mode_file [file join [file dirname [info script]] ame_$model_mode.sdc]
set mode_channel [open $mode_file]
set mode_text [read $mode_channel]
close $mode_channel
set every_driver {set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]}
set data_driver {set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]}
set driver_at [string first $every_driver $mode_text]
if {$driver_at < 0 || $driver_at != [string last $every_driver $mode_text]} {
    error "ame_model.sdc: $mode_file no longer holds exactly one '$every_driver'"
}
eval [string map [list $every_driver $data_driver] $mode_text]
