# Tool commands of the flow

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, on OpenROAD's commands
PNR = laypnr
PNR_RUN = $(PNR) -exit

# Hold repair pads only the ends under the margin. Without this option the router's repair also
# pads ends that meet the margin narrowly, which took 900 buffers at global route.
export PNR_HOLD_OPTIONS = -hold_missed_only

# Pictures and checks that read a DEF
OPENROAD = openroad
