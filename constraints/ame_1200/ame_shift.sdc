# Awka-AME 1.2 GHz grade, scan shift mode

# Shift mode holds scan_en at 1, so that every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds scan_mode at 1, so that both reset synchronisers are bypassed and the scan
# outputs are open.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds both resets released. scan_mode joins each reset straight to every flop of
# its domain, and the tester keeps the resets high while the chains shift.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros have a typical view only, so they get twice the derate of the cells.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories

# Every port gets half the period of its clock, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# Core-clock ports
set core_inputs [get_ports {ref_valid ref_data[*] cu_valid cu_data[*] res_ready scan_en scan_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {ref_ready cu_ready res_valid res_data[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Register-clock ports
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$register_edge -max 5000 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 5000 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# Clock crossings
# Configuration and status cross as held data behind synchronised request and acknowledge. The
# bound is that of the functional mode, since the layout is the same.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between their edges means nothing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Status goes the other way under the same handshake and the same bound.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so a hold check between their edges means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
