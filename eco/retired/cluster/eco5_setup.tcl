# The fifth ECO stage's level script: the first stage's settings, SLVT clock buffers for the
# configuration unit's late port registers and RVT leaves for the earliest ones
# (flow/cluster/clock_eco5.tcl), and stronger drivers for the last nets over the slew limit.
source flow/cluster/eco_setup.tcl
source flow/cluster/clock_eco5.tcl
source flow/cluster/slew_upsize.tcl
