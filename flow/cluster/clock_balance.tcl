# the band trees and the tile spine balanced against each other at the slow corner
#
# The tiles' port registers see the clock at the tile's pin plus the tile's own insertion to
# them, which the tile flow writes beside its views (katla_tile_insertion.tcl). A band whose
# port registers come earlier than that, on the mean, gets delay buffers ahead of its tap; if
# both bands come later, the spine gets them ahead of its H.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tile insertion from the views
if {![info exists ::env(TILE_INSERTION)] || ![file exists $::env(TILE_INSERTION)]} {
  error "clock balance: no tile insertion file (TILE_INSERTION)"
}
source $::env(TILE_INSERTION)
foreach corner {slow fast} {
  if {![info exists ::tile_insertion($corner)]} { error "clock balance: no tile insertion at $corner" }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers below each tap, through the builder's buffers and the clock gates
proc clock_balance_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {$pin eq ""} { error "clock balance: no timing pin for [$inst getName]/CLK" }
        lappend found $pin
      }
    }
  }
  return $found
}
set block [ord::get_db_block]
set ::clock_balance_sinks {}
foreach tap [dict keys $::clock_tree_taps] {
  set pins [clock_balance_sinks [$block findNet ${tap}_net]]
  if {![llength $pins]} { error "clock balance: no register below $tap" }
  dict set ::clock_balance_sinks $tap $pins
}

# port registers of the top, for the report
set sources {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk tck rst_n trst_n scan_en test_mode} || [string match tap_* $name]} continue
  lappend sources $port
}
set sinks {}
foreach port [all_outputs] {
  if {![string match tap_* [get_full_name $port]]} { lappend sinks $port }
}
set pins {}
foreach path [find_timing_paths -from $sources -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to $sinks -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend pins [get_property $path startpoint]
}
set ::clock_balance_ports {}
foreach pin $pins {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} { dict set ::clock_balance_ports [get_full_name $candidate] $candidate }
  }
}
if {![dict size $::clock_balance_ports]} { error "clock balance: no port register" }

proc clock_balance_mean {pins property} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin $property]}] }
  return [expr {$sum / [llength $pins]}]
}
proc clock_balance_tile {property} {
  return [clock_balance_mean [get_pins {g_tile[*].u_tile/clk}] $property]
}
proc clock_balance_report {label} {
  foreach property {arrival_max_rise arrival_min_rise} corner {slow fast} {
    set tile [expr {[clock_balance_tile $property] + $::tile_insertion($corner)}]
    set arrivals [lsort -real [lmap pin [dict values $::clock_balance_ports] { get_property $pin $property }]]
    set taps {}
    dict for {tap pins} $::clock_balance_sinks {
      lappend taps [format %.0f [clock_balance_mean $pins $property]]
    }
    puts [format "clock balance %s, %s: tile port registers %.1f ps, top port registers %.1f to %.1f ps (%d), taps %s" \
      $label $corner $tile [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals] [join $taps /]]
  }
}

# delay ahead of a tree's first buffer
proc clock_balance_delay {first count} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set inst [$block findInst $first]
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  set name ${first}_delay_$count
  set delay [odb::dbInst_create $block $delay_master $name]
  $delay setLocation $x [expr {$y + [$delay_master getHeight]}]
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $net
  [$inst findITerm A] connect $net
}

# Every branch earlier than the latest by more than half a delay buffer takes one, which
# measures the buffer's delay there, and then as many more as that delay divides into what is
# left. The spine's branch is the H, whose arrival is the tiles' port registers'.
proc clock_balance_arrival {branch} {
  if {$branch eq "clk_spine_centre"} {
    return [expr {[clock_balance_tile arrival_max_rise] + $::tile_insertion(slow)}]
  }
  return [clock_balance_mean [dict get $::clock_balance_sinks $branch] arrival_max_rise]
}

clock_balance_report "after the builder"
set branches [concat clk_spine_centre [dict keys $::clock_tree_taps]]
set target 0.0
foreach branch $branches {
  set target [expr {max($target, [clock_balance_arrival $branch])}]
}
foreach branch $branches {
  set before [clock_balance_arrival $branch]
  if {$before >= $target - 12.0} continue
  clock_balance_delay $branch 1
  estimate_parasitics -placement
  set after [clock_balance_arrival $branch]
  set step [expr {$after - $before}]
  if {$step <= 1.0} { error "clock balance: a delay buffer ahead of $branch added [format %.1f $step] ps" }
  set count [expr {round(($target - $after) / $step)}]
  for {set n 2} {$n <= $count + 1} {incr n} {
    clock_balance_delay $branch $n
  }
  estimate_parasitics -placement
  puts [format "clock balance: %d delay buffers of %.1f ps ahead of %s" [expr {$count + 1}] $step $branch]
}
clock_balance_report "balanced"
