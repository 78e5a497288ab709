`verilator_config

// Leave the testbench package out, since a second top scope breaks the power run's reader
tracing_off -file "*ame_tb_pkg.sv"
