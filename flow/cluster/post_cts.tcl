# SRAM clock pins on the register tree
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF|ICG)} [[[$sink getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
if {[llength $leaves] == 0} { error "no leaf buffer of the register tree" }

foreach entry $::sram_clock_pins {
  lassign $entry name root
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set net [[$nearest findITerm Y] getNet]
  $pin connect $net
  puts "sram clock pins: $name/clk on [$net getName], [expr {$best / 1000.0}] um from [$nearest getName]"
}

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)

# setup and hold repair, shift paths included
# Every SRAM input asks for about 50 ps of hold, which took 6,151 plain buffers. The delay
# cells that the platform's xp pattern bars do the same with far fewer cells.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# repair cells join the supplies
global_connect
