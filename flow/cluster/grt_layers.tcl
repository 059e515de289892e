# Global-route margins, read at global routing. The detailed route of cluster-route-5 began with
# 11,099 markers, 75% of them on M2 and M3 (eolKeepOut, recheck, shorts), and took 69 minutes on
# 14 threads, while M7 carried 2% of the global route. Tighter margins on M2 and M3 move the
# longer connections up. M6 and M7 kept 10% until make-signoff-1, whose global route (with the
# tile's final views) ended with overflow on one row of gcells along the top of the south band's
# macros (y = 34.8 um, x = 200 to 215 um, horizontal capacity 7 against a demand of 8), M7
# carrying 4% and M6 21% of the route; the router itself suggested GRT-0704, the adjustment
# from 10% to 0%. They are now left whole; the global route then passed, but its detailed route
# stalled at 62 markers, 51 of them M6 shorts and M4 spacing over that macro, where M6 is the
# band's only east-west layer (make-signoff-1): the cause is the logic's crossing, not the margin.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
