# Clock insertion and skew at a level's port registers, at one corner in one mode.
# openroad -exit scripts/check_port_clocks.tcl, with CHECK_CORNER, CHECK_MODE, CHECK_LIBERTY
# (the corner's files) and CHECK_SPEF; TILE_ODB names another tile database, and CHECK_ODB
# with CHECK_SDC (the mode's files) another level.

set odb_file build/tile/results/asap7/tile/base/6_final.odb
if {[info exists ::env(TILE_ODB)]} { set odb_file $::env(TILE_ODB) }
if {[info exists ::env(CHECK_ODB)]} { set odb_file $::env(CHECK_ODB) }
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# The cluster's tree is balanced to the mean insertion of these registers, and the tile's ports
# are timed at 800 MHz in func and capture, so their spread is held to 5% of 1250 ps in every mode.
set limit 62.5

read_db $odb_file
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
set sdc_files [list constraints/tile/drivers.sdc constraints/tile/$mode.sdc]
if {[info exists ::env(CHECK_SDC)]} { set sdc_files $::env(CHECK_SDC) }
foreach sdc $sdc_files {
  read_sdc $sdc
}

# port registers
# clk, rst_n, scan_en and test_mode reach every register in some mode, so they mark none.
# Ports of another clock (the cluster's TAP) are named in CHECK_SKIP_PORTS.
set skip [expr {[info exists ::env(CHECK_SKIP_PORTS)] ? $::env(CHECK_SKIP_PORTS) : {}}]
proc skipped {port patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [get_full_name $port]]} { return 1 }
  }
  return 0
}
set sources {}
foreach port [all_inputs] {
  if {[get_full_name $port] in {clk tck rst_n trst_n scan_en test_mode}} continue
  if {![skipped $port $skip]} { lappend sources $port }
}
set sinks {}
foreach port [all_outputs] {
  if {![skipped $port $skip]} { lappend sinks $port }
}
set pins {}
foreach path [find_timing_paths -from $sources -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to $sinks -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  lappend pins [get_property $path startpoint]
}

# Clock gates are left out: their enables are gating checks, not port registers.
set clock_pins [dict create]
foreach pin $pins {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} {
      dict set clock_pins [get_full_name $candidate] $candidate
    }
  }
}
if {![dict size $clock_pins]} {
  puts "check_port_clocks: FAIL, no port register found"
  exit 1
}

# insertion at the slowest edge of each clock pin
set arrivals {}
dict for {name pin} $clock_pins {
  lappend arrivals [list [get_property $pin arrival_max_rise] $name]
}
set arrivals [lsort -real -index 0 $arrivals]
set sum 0.0
foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 0]}] }
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "port registers %s %s: %d, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $corner $mode [llength $arrivals] $earliest $latest [expr {$sum / [llength $arrivals]}] $skew]
puts "  earliest $earliest_pin"
puts "  latest $latest_pin"
if {$skew > $limit} {
  puts [format "check_port_clocks: FAIL, skew above %.1f ps" $limit]
  exit 1
}
puts "check_port_clocks: pass"
