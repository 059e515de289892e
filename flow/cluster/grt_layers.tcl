# Global-route margins, read at global routing. The detailed route of cluster-route-5 began with
# 11,099 markers, 75% of them on M2 and M3 (eolKeepOut, recheck, shorts), and took 69 minutes on
# 14 threads, while M7 carried 2% of the global route. Tighter margins on M2 and M3 move the
# longer connections up; M6 and M7 keep 10% for the east-west traffic over the macros.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
