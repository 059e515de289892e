# The second ECO stage's level script: the first stage's settings (scan_out gating, the wire
# limit for design repair), then the second clock-tree ECO (flow/cluster/clock_eco2.tcl).
source flow/cluster/eco_setup.tcl
source flow/cluster/clock_eco2.tcl
