# Awka-AME affine motion estimator: limits from the specification
kind = "block"
kit = "asap7"

# planned size is about 48,000 placed cells; this is the ceiling, twice that
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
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

# port budgets by interface, functional mode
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

# SRAM power estimates for IR, each accessed every cycle
[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram_256x64 = 3.0, fakeregfile_64x64 = 1.5 }

# full resolution: one 4x4 subblock every 5 cycles, 320 cycles a 32x32 candidate
[[goal]]
figure = "bench_full_candidate_cycles"
max = 320

# outline fixed at RTL freeze: 3:2 core of 220.86 x 147.42 um at 53% utilisation,
# die 225.18 x 151.74 um
[[goal]]
figure = "die_area_um2"
min = 34168.0
max = 34170.0
