# Awka-AME 1.2 GHz grade, functional mode

# Functional mode holds scan_en at 0, so that every flop loads its functional input and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds scan_mode at 0, so that the reset synchronisers are in use and the scan
# outputs are gated off.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds the scan inputs at 0, since they reach only the scan inputs of flops,
# which scan_en shuts in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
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

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# Reference stream
set ref_inputs [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$core_edge -max 470 $ref_inputs
set_input_delay {*}$core_edge -min 0 $ref_inputs
set_output_delay {*}$core_edge -max 470 [get_ports ref_ready]
set_output_delay {*}$core_edge -min 0 [get_ports ref_ready]

# Current CU
set cu_inputs [get_ports {cu_valid cu_data[*]}]
set_input_delay {*}$core_edge -max 380 $cu_inputs
set_input_delay {*}$core_edge -min 0 $cu_inputs
set_output_delay {*}$core_edge -max 380 [get_ports cu_ready]
set_output_delay {*}$core_edge -min 0 [get_ports cu_ready]

# Results
set_input_delay {*}$core_edge -max 380 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -max 380 $res_outputs
set_output_delay {*}$core_edge -min 0 $res_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_edge -max 2250 $reg_inputs
set_input_delay {*}$register_edge -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_edge -max 2250 $reg_outputs
set_output_delay {*}$register_edge -min 0 $reg_outputs

# Clock crossings
# Configuration and status cross as held data behind synchronised request and acknowledge. The data
# must settle within one core period, before the synchronised request can load it.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between their edges means nothing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Status goes the other way under the same handshake and the same bound.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so a hold check between their edges means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets
# rst_n is asynchronous and enters the first stage of its synchroniser (and, where scan_mode is
# free, the bypass). It is bounded at one core period.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous in the same way and is bounded at one register-clock period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports reg_rst_n]
