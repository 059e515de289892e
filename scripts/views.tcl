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

# A slew limit on every data input. The view's setup and hold constraints are single values for a
# sharp edge (write_timing_model gives no table over input slew), while the level inside is timed
# with a BUFx4 driving each input. Without a limit the level above drove the tile's inputs at up
# to 387 ps at SS, and its reset input at 164 ps made the flat timing of capture 62 ps worse than
# the views (flat -1.0 ps, views +61.0 ps on the same path, make-signoff-3). With the limit in the
# view, the repairs of the level above buffer those nets and sign-off's electrical check judges
# them. Clock inputs keep their own check (sign-off's clock-pin slew).
set limit $::env(VIEW_INPUT_MAX_TRANSITION)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
if {$clock_ports eq ""} { error "views: no clock port in $::env(VIEW_SDC)" }
set file $results/${name}_$corner.lib
set in [open $file]
set lines [split [read $in] \n]
close $in
set out {}
set pin ""
set limited 0
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*direction : input;} $line] && $pin ne "" && $pin ni $clock_ports} {
    lappend out "      max_transition : $limit;"
    incr limited
  }
  set pin ""
}
if {$limited == 0} { error "views: no input pin found in $file" }
set f [open $file w]
puts -nonewline $f [join $out \n]
close $f
puts "views: max_transition $limit ps on $limited input pins of $file"
