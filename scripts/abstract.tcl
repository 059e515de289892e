read_db $::env(VIEW_RESULTS)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_RESULTS)/$::env(VIEW_NAME).lef
