# Awka-AME sign-off configuration
include = "signoff/ame.limits.toml"
design = "design.json"

[files]
synth = "build/ame/synth.v"
def = "build/ame/final.def"
gds = "build/ame/final.gds"

# sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/ame_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ame_shift.sdc"]

# macros with models written from their LEF and Liberty
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is sampled by a two-flop synchroniser of its own clock"

# planted faults that a check must catch
[[fault]]
patch = "tests/faults/no_window_clamp.patch"
fails = "bench"
