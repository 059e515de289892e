# Global-route margins, read at global routing only, so that placement keeps the platform's.
# With 25% on every layer the router laid half of M2's capacity and a third of M3's, and left M4
# at 19%, M5 at 4% and M6 at 1%; the detailed route then began with 10,661 markers, 83% of them on
# M2 and M3 (eolKeepOut, recheck, shorts), and its first three rounds took 112 minutes on 8
# threads (tile-route-1 and the database of tile-signoff-6). Tighter margins on M2 and M3 move
# the longer connections up to the empty layers.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M6 0.15
