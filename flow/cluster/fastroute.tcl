# Routing layers and global-route margins. Every layer is 19% used on average, but the band's
# east-west traffic crosses each column's macros on M6 alone, where the platform's 25% margin
# left 854 gcells overflowed after 30 rounds (runs record cluster-route-1). The margin is 10%
# on the layers over the macros and the tiles, and the detailed router takes up the rest.
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
