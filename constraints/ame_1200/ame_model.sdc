# Awka-AME 1.2 GHz grade, constraints for the timing views

# Take the functional mode with the input drivers off the clock ports, because the top drives
# these pins from its own clock tree and a view must not carry a driver's delay in its arcs.
set functional_file [file join [file dirname [info script]] ame_func.sdc]
set functional_channel [open $functional_file]
set functional_text [read $functional_channel]
close $functional_channel
set every_driver {set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]}
set data_driver {set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]}
set driver_at [string first $every_driver $functional_text]
if {$driver_at < 0 || $driver_at != [string last $every_driver $functional_text]} {
    error "ame_model.sdc: $functional_file no longer holds exactly one '$every_driver'"
}
eval [string map [list $every_driver $data_driver] $functional_text]
