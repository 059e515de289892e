# Clock buffers that go back beside their loads, sourced by the third ECO stage (eco3) before
# its repairs. CLOCK_ECO3_BESIDE_LOADS names them (wire9807 unless set).
#
# The second clock ECO moved wire9807, whose eight loads are leaf buffers of the configuration
# unit's corner, from among them to the middle of its 188 um input wire. On the routed eco2
# database its leaves then stood 60 to 100 um from it and were reached 80 to 100 ps after it,
# against about 40 ps before: the unit's port registers were clocked 17 to 35 ps later than in
# cluster-route-6, not earlier (the wires here are mostly M4 and M5, about 20 ohm/um, and the
# output wire's eight loads cost more than the halved input wire saved). The buffer goes back
# beside the load nearest its loads' centre.
#
# As in the second clock ECO, the repairs read the routed wires of eco2 until the stage routes
# the moved buffer again. Its input wire grows from 116 to 188 um and its output wire shrinks to
# a few microns, so the input net's wire delay counts 1.2 to 1.8 times its old value, the
# output net's 0.05 to 0.3 times, the buffer's own delay 1.0 to 1.3 times (its input slew
# rises) and its loads' 0.8 to 1.0 times (theirs falls). The ECO stage removes the derates
# before it writes its SDC.

set block [ord::get_db_block]
set names [expr {[info exists ::env(CLOCK_ECO3_BESIDE_LOADS)] ? $::env(CLOCK_ECO3_BESIDE_LOADS) : "wire9807"}]
set moved 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "clock eco3: no instance $name" }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {![llength $loads]} { error "clock eco3: $name drives nothing" }
  set sx 0
  set sy 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $loads]}]
  set cy [expr {$sy / [llength $loads]}]
  set nearest ""
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest eq "" || $d < $best} {
      set nearest [$iterm getInst]
      set best $d
    }
  }
  lassign [$inst getLocation] ox oy
  lassign [$nearest getLocation] nx ny
  $inst setLocation $nx $ny
  $inst setPlacementStatus PLACED
  set dbu [$block getDbUnitsPerMicron]
  puts [format "clock eco3: %s (%d loads) moves beside %s, from (%.1f, %.1f) to (%.1f, %.1f)" $name [llength $loads] \
    [$nearest getName] [expr {double($ox) / $dbu}] [expr {double($oy) / $dbu}] [expr {double($nx) / $dbu}] [expr {double($ny) / $dbu}]]

  set ::eco_session_derates 1
  set_timing_derate -early -net_delay 1.2 [get_nets [$in_net getName]]
  set_timing_derate -late -net_delay 1.8 [get_nets [$in_net getName]]
  set_timing_derate -early -net_delay 0.05 [get_nets [$out_net getName]]
  set_timing_derate -late -net_delay 0.3 [get_nets [$out_net getName]]
  set_timing_derate -early -cell_delay 1.0 [get_cells $name]
  set_timing_derate -late -cell_delay 1.3 [get_cells $name]
  foreach iterm $loads {
    set cell [get_cells [[$iterm getInst] getName]]
    set_timing_derate -early -cell_delay 0.8 $cell
    set_timing_derate -late -cell_delay 1.0 $cell
  }
  incr moved
}
puts "clock eco3: $moved clock buffers back beside their loads"
