# Awka-AME 1.2 GHz grade, layout constraints

# Take the functional mode
source [file join [file dirname [info script]] ame_func.sdc]

# Free the test pins, so that every clock gate passes edges in the timer and the layout
# repairs hold on the shift paths as well
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports {scan_in[*]}]

# Scan ports get half the period of their clock, the share that shift mode gives them. scan_en
# counts from clk alone; its paths into the reg_clk flops fall under the crossing bound.
# scan_mode gets no delay, as it is set before a test and held while the clocks run.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {833 / 2.0}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {833 / 2.0}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$register_edge -max 2500 [get_ports scan_in[7]]
set_input_delay {*}$register_edge -min 0 [get_ports scan_in[7]]
set_output_delay {*}$register_edge -max 2500 [get_ports scan_out[7]]
set_output_delay {*}$register_edge -min 0 [get_ports scan_out[7]]

# scan_en is a static test control. Sign-off holds it at 0 in the functional mode and at 1 in shift
# mode, and the tester changes it only between shift and capture with both clocks at 100 MHz, at
# least 5 ns before the next edge. Its paths into the reg_clk flops get that 5 ns in place of the
# 833 ps crossing bound, which is for the configuration handshake.
set_max_delay 5000 -from [get_ports scan_en] -to [get_clocks reg_clk]
