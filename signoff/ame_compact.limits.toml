# Awka-AME affine motion estimator, compact derivative of the gated 1.2 GHz grade: limits from the specification
kind = "block"
kit = "asap7"

# about 48,700 placed cells at the first full pass, with the CU loader's staging stores removed
cells = 95000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# port budgets by interface, functional mode, the same external delays as at 943 ps
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["cu_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# every port in scan shift, at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# SRAM power estimates for IR, each accessed every cycle, scaled from 1.06 to 1.2 GHz
[power]
macro_mw = { fakeram_256x128 = 5.66, fakeram_256x64 = 3.40, fakeregfile_64x64 = 1.70 }

# full resolution: one 4x4 subblock every 5 cycles, 320 cycles a 32x32 candidate
[[goal]]
figure = "bench_full_candidate_cycles"
max = 320

# the function of release 1.1: with early_exit_off at 1, a fixed search time
[[goal]]
figure = "bench_exit_off_cycle_spread"
max = 0

# power at TT on the workload at 833 ps, no more than release 2.2's 66.6 mW and 1 mW of noise
[[goal]]
figure = "power_mw"
max = 67.6

# the outline fixed at RTL freeze: 3:2 core of 217.620 x 145.260 um, die 221.940 x 149.580 um
[[goal]]
figure = "die_area_um2"
min = 33197.0
max = 33199.0

# mean cycles a CU on the workload, measured at RTL freeze with the CU built in the CU buffer
[[goal]]
figure = "bench_cu_cycles"
min = 20136
max = 20136
