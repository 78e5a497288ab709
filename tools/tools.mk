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

# The router's timer takes inputs of one gate that carry one signal as switching together, which
# makes early paths faster than sign-off's timer has them. The views of 2.2 and every layout stage of
# 3.0 time each input alone.
PNR_SEPARATE_INPUTS = set_joint_inputs 0

# Pictures and checks that read a DEF
OPENROAD = openroad
