# Second clock-tree ECO on the routed cluster, sourced by the second ECO stage (eco2) before its
# repairs. It mends what cluster-signoff-3 left in the clocks check:
#
# 1. Stretched stages. The configuration unit's port registers were the latest leaves of the
#    register tree (port skew 73.0 ps at SS against 62.5). Their clock passes buffers that stand
#    at one end of a wire of 130 to 190 um: clkbuf_4_3_0_clk_regs stands beside its driver in the
#    central channel and drives three buffers in the south-east corner (182 ps of slew at them),
#    and wire9807 stands among its loads in that corner, 187 um from its driver. A tree buffer
#    on the clock path of a late port register whose input wire and output wire (to its
#    loads' centre) add up to more than CLOCK_ECO2_STAGE_UM (100), the longer over twice the shorter, moves to the middle of that span,
#    or to the nearest point of it that no macro covers, so that each half carries half the
#    wire (a wire's delay grows with the square of its length).
# 2. Far registers. A register whose clock pin stands more than CLOCK_ECO2_REGISTER_UM (40) from
#    the tree buffer that drives it moves beside that buffer (g_bank[0].u_bank/ctl_cfg stood 41 um
#    from its leaf buffer: 77 ps of clock-pin slew at TT against 60).
#
# The stage's repairs read the routed database's SPEF, in which a moved cell keeps its old
# wires until the stage has routed it. So that they do not take the old clock arrivals for the
# new ones, the nets of each moved clock buffer and their loads get derates (below) that
# bracket the expected arrivals, and the ECO stage removes them before it writes its SDC.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_um [expr {[info exists ::env(CLOCK_ECO2_STAGE_UM)] ? $::env(CLOCK_ECO2_STAGE_UM) : 100}]
set register_um [expr {[info exists ::env(CLOCK_ECO2_REGISTER_UM)] ? $::env(CLOCK_ECO2_REGISTER_UM) : 40}]

# the tree, as in the first clock ECO: buffers reached from clk and tck through buffers and
# clock gates
set tree {}
set queue {}
foreach port {clk tck} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL"} { lappend queue $out }
      continue
    }
    if {![string match BUF* $master] || [dict exists $tree $inst]} continue
    dict set tree $inst 1
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} { lappend queue $out }
  }
}

proc clock_eco2_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc clock_eco2_pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {$ok} { return [list $x $y] }
  clock_eco2_centre [$iterm getInst]
}
# the driver of a net: an instance pin's place, or a port's
proc clock_eco2_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [clock_eco2_pin_xy $iterm] }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} { return [list $x $y] }
  }
  return {}
}

set core [$block getCoreArea]
set halo [expr {3 * $dbu}]
set macro_boxes [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
proc clock_eco2_free {x y} {
  global macro_boxes halo core
  if {$x < [$core xMin] + $halo || $x > [$core xMax] - $halo || $y < [$core yMin] + $halo || $y > [$core yMax] - $halo} {
    return 0
  }
  foreach box $macro_boxes {
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 0
    }
  }
  return 1
}
# the free point nearest (x, y), searched on a 1 um grid up to 80 um away
proc clock_eco2_nearest_free {x y} {
  global dbu
  if {[clock_eco2_free $x $y]} { return [list $x $y] }
  for {set r 1} {$r <= 80} {incr r} {
    set best {}
    for {set dx -$r} {$dx <= $r} {incr dx} {
      set dy [expr {$r - abs($dx)}]
      foreach sy [lsort -unique [list $dy [expr {-$dy}]]] {
        set px [expr {$x + $dx * $dbu}]
        set py [expr {$y + $sy * $dbu}]
        if {[clock_eco2_free $px $py]} { return [list $px $py] }
      }
    }
  }
  return {}
}
proc clock_eco2_um {a b} {
  global dbu
  expr {double(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $dbu}
}

set ::clock_eco2_moved {}
set derated_nets {}
set derated_cells {}

# 1. stretched stages, among the buffers that clock a late port register: one whose clock
#    arrives more than CLOCK_ECO2_LATE_PS after the mean of the port registers (as the port
#    clock check counts them: registers that an input port reaches or that reach an output port,
#    the TAP's ports, clocks, resets and test controls left out). Leaf buffers, which stand
#    among their registers, stay.
set late_ps [expr {[info exists ::env(CLOCK_ECO2_LATE_PS)] ? $::env(CLOCK_ECO2_LATE_PS) : 45}]
set sources {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk tck rst_n trst_n scan_en test_mode} || [string match tap_* $name]} continue
  lappend sources $port
}
set sinks [lmap port [all_outputs] { if {[string match tap_* [get_full_name $port]]} continue; set port }]
set port_pins {}
foreach path [find_timing_paths -from $sources -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to $sinks -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path startpoint]
}
set clock_pins {}
foreach pin $port_pins {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} { dict set clock_pins [get_full_name $candidate] $candidate }
  }
}
if {![dict size $clock_pins]} { error "clock eco2: no port register found" }
set sum 0.0
dict for {name pin} $clock_pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
set mean [expr {$sum / [dict size $clock_pins]}]
set candidates {}
set late 0
dict for {name pin} $clock_pins {
  if {[get_property $pin arrival_max_rise] <= $mean + $late_ps} continue
  incr late
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![dict exists $tree $driver]} break
    dict set candidates $driver 1
    set iterm [$driver findITerm A]
  }
}
puts [format "clock eco2: %d port registers, mean clock arrival %.1f, %d later than %.1f; %d tree buffers clock them" \
  [dict size $clock_pins] $mean $late [expr {$mean + $late_ps}] [dict size $candidates]]

foreach inst [dict keys $candidates] {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} continue
  set loads [lmap iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {![llength $loads]} continue
  set leaf 0
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "CLK"} { set leaf 1 }
  }
  if {$leaf} continue
  set driver [clock_eco2_driver_xy $in_net]
  if {$driver eq ""} continue
  set sx 0
  set sy 0
  foreach iterm $loads {
    lassign [clock_eco2_pin_xy $iterm] x y
    incr sx $x
    incr sy $y
  }
  set centre [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
  set here [clock_eco2_centre $inst]
  set a [clock_eco2_um $driver $here]
  set b [clock_eco2_um $here $centre]
  set long [expr {max($a, $b)}]
  set short [expr {min($a, $b)}]
  if {$a + $b <= $stage_um || $long <= 2 * $short} continue
  set middle [list [expr {([lindex $driver 0] + [lindex $centre 0]) / 2}] [expr {([lindex $driver 1] + [lindex $centre 1]) / 2}]]
  set spot [clock_eco2_nearest_free {*}$middle]
  if {$spot eq ""} {
    puts [format "clock eco2: %s stays (input %.1f um, output %.1f um): no free point near the middle" [$inst getName] $a $b]
    continue
  }
  set na [clock_eco2_um $driver $spot]
  set nb [clock_eco2_um $spot $centre]
  if {max($na, $nb) >= $long - 20} {
    puts [format "clock eco2: %s stays (input %.1f um, output %.1f um): the nearest free point (%.1f, %.1f) shortens the longer wire by under 20 um" \
      [$inst getName] $a $b [expr {double([lindex $spot 0]) / $dbu}] [expr {double([lindex $spot 1]) / $dbu}]]
    continue
  }
  set box [$inst getBBox]
  $inst setLocation [expr {[lindex $spot 0] - [$box getDX] / 2}] [expr {[lindex $spot 1] - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  dict set ::clock_eco2_moved $inst 1
  lappend derated_nets $in_net $out_net
  foreach iterm $loads { lappend derated_cells [$iterm getInst] }
  puts [format "clock eco2: %s (%d loads) moves to (%.1f, %.1f): input wire %.1f to %.1f um, output wire %.1f to %.1f um" \
    [$inst getName] [llength $loads] [expr {double([lindex $spot 0]) / $dbu}] [expr {double([lindex $spot 1]) / $dbu}] $a $na $b $nb]
}

# 2. registers far from their clock buffer
set moved_registers 0
foreach inst [dict keys $tree] {
  set out_net [[$inst findITerm Y] getNet]
  if {$out_net eq "NULL"} continue
  set here [clock_eco2_centre $inst]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set register [$iterm getInst]
    if {![regexp {^(SDFH|DFF)} [[$register getMaster] getName]]} continue
    set distance [clock_eco2_um [clock_eco2_pin_xy $iterm] $here]
    if {$distance <= $register_um} continue
    set spot [clock_eco2_nearest_free {*}$here]
    set box [$register getBBox]
    $register setLocation [expr {[lindex $spot 0] - [$box getDX] / 2}] [expr {[lindex $spot 1] - [$box getDY] / 2}]
    $register setPlacementStatus PLACED
    puts [format "clock eco2: register %s moves beside its clock buffer %s, %.1f um away" [$register getName] [$inst getName] $distance]
    incr moved_registers
  }
}

# derates that put the moved clocks' arrivals between the old wires and the expected new ones
# until they are routed: the long wire's delay falls by half or more and its loads' input slew
# with it, so wires count 0.4 to 0.9 of their old delay and the loads 0.75 to 0.95 of theirs;
# the moved buffer's own input slew rises, so its delay counts up to 1.2 times
set ::eco_session_derates 1
foreach net [lsort -unique $derated_nets] {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} { error "clock eco2: no timing net [$net getName]" }
  set_timing_derate -early -net_delay 0.4 $sta_net
  set_timing_derate -late -net_delay 0.9 $sta_net
}
foreach cell [lsort -unique $derated_cells] {
  if {[dict exists $::clock_eco2_moved $cell]} continue
  set_timing_derate -early -cell_delay 0.75 [get_cells [$cell getName]]
  set_timing_derate -late -cell_delay 0.95 [get_cells [$cell getName]]
}
foreach cell [dict keys $::clock_eco2_moved] {
  set_timing_derate -late -cell_delay 1.2 [get_cells [$cell getName]]
}
puts "clock eco2: [dict size $::clock_eco2_moved] tree buffers moved, $moved_registers registers moved beside their clock buffer,\
  [llength [lsort -unique $derated_nets]] nets and [llength [lsort -unique $derated_cells]] cells derated until routed"
