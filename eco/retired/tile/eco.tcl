# ECO on the routed tile: clock pins that the tree builder dropped are joined to the tree and
# routed. The result is 6_1_fill.odb of the eco variant, which the stock final report and GDS
# steps take from there.

read_db $::env(ECO_START)
set results $::env(ECO_RESULTS)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# reconnect and route the touched clock nets again
global_route -start_incremental
source [file join [file dirname [info script]] clock_pins.tcl]
foreach pin $floating {
  set wire [[$pin getNet] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

global_connect
write_db $results/6_1_fill.odb
