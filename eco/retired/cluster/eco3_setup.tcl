# The third ECO stage's level script: the first stage's settings (scan_out gating, the wire
# limit for design repair), wire9807 back beside its loads (flow/cluster/clock_eco3.tcl), then
# buffers at the tiles' clock pins (flow/cluster/tile_clock.tcl).
source flow/cluster/eco_setup.tcl
source flow/cluster/clock_eco3.tcl
source flow/cluster/tile_clock.tcl
