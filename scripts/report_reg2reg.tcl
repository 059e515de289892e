# Worst setup slack between flops of a level, apart from paths that start or end at a latch, at
# one corner and mode. openroad -exit scripts/report_reg2reg.tcl, with REG2REG_ODB, REG2REG_SPEF,
# REG2REG_LIBERTY (the corner's cell files), REG2REG_SDC (the mode's files, in order) and
# REG2REG_REPORTS.

set label report_reg2reg
proc fail {reason} {
  puts "$::label: $reason"
  puts "$::label: FAIL"
  exit 1
}

# inputs
foreach name {REG2REG_ODB REG2REG_SPEF REG2REG_LIBERTY REG2REG_SDC REG2REG_REPORTS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
set reports $::env(REG2REG_REPORTS)
foreach file [concat $::env(REG2REG_LIBERTY) $::env(REG2REG_ODB) $::env(REG2REG_SPEF) $::env(REG2REG_SDC)] {
  if {![file readable $file]} { fail "missing $file" }
}
file mkdir $reports

suppress_message STA 1212
foreach file $::env(REG2REG_LIBERTY) { read_liberty $file }
read_db $::env(REG2REG_ODB)
read_spef $::env(REG2REG_SPEF)
set ::clock_tree_built 1
foreach file $::env(REG2REG_SDC) { source $file }
set_operating_conditions -analysis_type on_chip_variation
set label "report_reg2reg [current_design]"

# flops and latches
set flop_clocks [all_registers -edge_triggered -clock_pins]
set flop_data [all_registers -edge_triggered -data_pins]
if {![llength $flop_clocks] || ![llength $flop_data]} { fail "no flops found" }
set latches [get_cells -quiet -hierarchical -filter "ref_name =~ DLL* || ref_name =~ DHL*"]
set latch_clocks [get_pins -quiet -of_objects $latches -filter "lib_pin_name == CLK"]
set latch_data [get_pins -quiet -of_objects $latches -filter "lib_pin_name == D"]
if {[llength $latch_clocks] != [llength $latches] || [llength $latch_data] != [llength $latches]} {
  fail "[llength $latches] latches, with [llength $latch_clocks] clock and [llength $latch_data] data pins"
}

proc worst {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list $name [get_property $path slack] $start $end]
}

set rows {}
set found [worst "flop to flop" -from $flop_clocks -to $flop_data]
if {![llength $found]} { fail "no path from a flop to a flop" }
lappend rows $found
if {[llength $latches]} {
  set into_latch [worst "into a latch" -to $latch_data]
  set from_latch [worst "from a latch" -from $latch_clocks]
  if {![llength $into_latch] || ![llength $from_latch]} {
    fail "[llength $latches] latches, and no path into or out of them"
  }
  lappend rows $into_latch $from_latch
}
lappend rows [list "any path" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] "" ""]

# the flop-to-flop path must start and end on flops
lassign [lindex $rows 0] name slack start end
foreach pin [list $start $end] {
  set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
  if {$cell eq "" || [regexp {^(DLL|DHL)} [get_property $cell ref_name]]} { fail "$pin is not on a flop" }
}

report_checks -from $flop_clocks -to $flop_data -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/flop_to_flop.rpt
if {[llength $latches]} {
  report_checks -to $latch_data -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/into_latch.rpt
  report_checks -from $latch_clocks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/from_latch.rpt
}

foreach row $rows {
  lassign $row name slack start end
  set through [expr {$start eq "" ? "" : ", $start to $end"}]
  puts [format "%s: setup %s %.1f ps%s" $label $name $slack $through]
}
puts "$label: [llength $flop_clocks] flops, [llength $latches] latches, paths in $reports"
puts "$label: PASS"
