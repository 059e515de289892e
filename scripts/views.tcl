# Timing view of a routed level at one corner. Each corner is written in a session of its own:
# with several corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output, which would hide hold misses at the level above.

set results $::env(VIEW_RESULTS)
set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $results/6_final.odb

# parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/${name}_$corner.spef
read_spef $results/${name}_$corner.spef

# The view's SDC has no driving cell, no uncertainty and no derate, because the constraints of
# the level above add all three to the view's arcs.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner -cell_name $name $results/${name}_$corner.lib
