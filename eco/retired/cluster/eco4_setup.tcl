# The fourth ECO stage's level script: the first stage's settings (scan_out gating, the wire
# limit for design repair), a stronger driver on the long clock wire to the configuration
# unit's corner (flow/cluster/clock_eco4.tcl), and stronger drivers for the routed nets over
# the slew limit (flow/cluster/slew_upsize.tcl).
source flow/cluster/eco_setup.tcl
source flow/cluster/clock_eco4.tcl
source flow/cluster/slew_upsize.tcl
