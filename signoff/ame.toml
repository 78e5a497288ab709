# Awka-AME sign-off configuration
include = "signoff/ame.limits.toml"
design = "design.json"

[files]
synth = "build/ame/synth.v"
def = "build/ame/final.def"
gds = "build/ame/final.gds"

# hand-off views, rebuilt by make handoff
[[rebuilt]]
committed = "views/*.lef"
built = "build/ame/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/ame/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/ame/handoff/*.sdc"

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

# ports that the block ignores
[[allow]]
what = "unread_input"
names = [
    "ref_data[0]", "ref_data[1]", "ref_data[10]", "ref_data[16]", "ref_data[17]", "ref_data[26]",
    "ref_data[27]", "ref_data[28]", "ref_data[29]", "ref_data[30]", "ref_data[31]", "ref_data[32]",
    "ref_data[33]", "ref_data[42]", "ref_data[43]", "ref_data[44]", "ref_data[45]", "ref_data[46]",
    "ref_data[47]", "ref_data[48]", "ref_data[49]", "ref_data[58]", "ref_data[59]", "ref_data[60]",
    "ref_data[61]", "ref_data[62]", "ref_data[63]", "ref_data[64]", "ref_data[65]", "ref_data[74]",
    "ref_data[75]", "ref_data[76]", "ref_data[77]", "ref_data[78]", "ref_data[79]", "ref_data[80]",
    "ref_data[81]", "ref_data[90]", "ref_data[91]", "ref_data[92]", "ref_data[93]", "ref_data[94]",
    "ref_data[95]", "ref_data[96]", "ref_data[97]", "ref_data[106]", "ref_data[107]", "ref_data[108]",
    "ref_data[109]", "ref_data[110]", "ref_data[111]", "ref_data[112]", "ref_data[113]", "ref_data[122]",
    "ref_data[123]", "ref_data[124]", "ref_data[125]", "ref_data[126]", "ref_data[127]", "cu_data[58]",
    "cu_data[59]", "cu_data[60]", "cu_data[61]", "cu_data[62]", "cu_data[63]", "cu_data[64]",
    "cu_data[65]", "cu_data[74]", "cu_data[75]", "cu_data[76]", "cu_data[77]", "cu_data[78]",
    "cu_data[79]", "cu_data[112]", "cu_data[113]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
    "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
    "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
    "reg_wdata[31]",
]
reason = "the low two bits of each 10-bit sample, the spare bits of the stream lanes that the interface leaves unnamed, and the upper half of reg_wdata, which no register uses"

# clock-domain crossings of the register block
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_req", "u_regs.config_ack", "u_regs.need", "u_regs.status_req", "u_regs.status_ack"]
reason = "request, acknowledge and need of the four-phase configuration handshake and of the status toggle handshake, each through ame_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.committed"]
to = ["u_regs.snapshot"]
reason = "the register side holds the committed copy while config_req is up; the core loads it behind the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold"]
to = ["u_regs.status_copy"]
reason = "the core holds the status and counters from each load until the acknowledge of its toggle returns, and loads first 32 cycles after a core reset, and the register side loads them behind the synchronised request"

# registers that synthesis restructures
[[retimed]]
registers = ["u_datapath.u_interp_v.v1_sum", "u_datapath.u_interp_v.v1_carry", "u_datapath.u_interp_v.pred_data"]
reason = "synthesis splits the vertical filter's carry-save total differently between the sum and carry registers, so their next states differ bit by bit while the total and pred_data do not; the equivalence target proves the whole netlist equal to the RTL"
