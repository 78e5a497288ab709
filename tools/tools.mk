# Tool commands of the flow

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, on OpenROAD's commands
PNR = laypnr
PNR_RUN = $(PNR) -exit

# Pictures and checks that read a DEF
OPENROAD = openroad
