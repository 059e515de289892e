# Timing view of the routed tile at one corner, for the cluster. Each corner is written in a
# session of its own: with several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which would hide hold misses at the cluster.

set results $::env(VIEW_RESULTS)
set corner $::env(VIEW_CORNER)

read_db $results/6_final.odb
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}

# parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/katla_tile_$corner.spef
read_spef $results/katla_tile_$corner.spef

# views.sdc has no driving cell, no uncertainty and no derate, because the cluster's own
# constraints add all three to the view's arcs.
set ::clock_tree_built 1
read_sdc constraints/tile/views.sdc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name katla_tile_$corner -cell_name katla_tile \
  $results/katla_tile_$corner.lib
