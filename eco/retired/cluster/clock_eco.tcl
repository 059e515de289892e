# Clock-tree ECO on the routed cluster, sourced by the ECO stage before its repairs.
#
# The tree builder clusters sinks over the whole core, tiles and SRAMs included, and the
# legalizer then moves a buffer that it put over a macro to the nearest free row. Some buffers of
# the register tree so stand up to 130 um from all of their loads (clkbuf_6_12_0_clk_regs drives
# sixteen leaf buffers in the south band from a channel between two tiles): the long wire gives
# its leaves over 200 ps of slew at the slow corner, and their registers are clocked about 100 ps
# after the rest (cluster-signoff-2: port skew, and the launch of the worst setup path).
#
# 1. A tree buffer (the builder's, or a wire buffer that repair put on a clock net) with at
#    least CLOCK_ECO_MIN_FANOUT loads whose loads' centre lies more than CLOCK_ECO_MIN_UM from it
#    moves to that centre, or beside the load nearest it where the centre lies on a macro and the
#    loads span less than CLOCK_ECO_MAX_SPAN_UM; the ECO stage legalizes it and routes its nets
#    again.
# 2. A tree buffer that stayed and whose loads span more than CLOCK_ECO_SPLIT_UM gets a twin for
#    its further half.
# 3. A register clock pin on an inner net of the tree (one that also drives tree buffers) moves
#    to the nearest leaf net, whose slew the tree builder has sized for registers.
# Each was judged on the global router's estimate of the routed cluster of cluster-route-5 before
# the ECO (runs record cluster-route-6): the port registers' clock arrivals at the slow corner,
# which spread from 49 ps before their mean to 89 ps after it, spread from 45 ps before to 62 ps
# after.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_fanout [expr {[info exists ::env(CLOCK_ECO_MIN_FANOUT)] ? $::env(CLOCK_ECO_MIN_FANOUT) : 4}]
set min_um [expr {[info exists ::env(CLOCK_ECO_MIN_UM)] ? $::env(CLOCK_ECO_MIN_UM) : 30}]
set max_span_um [expr {[info exists ::env(CLOCK_ECO_MAX_SPAN_UM)] ? $::env(CLOCK_ECO_MAX_SPAN_UM) : 60}]

# The tree: every buffer reached from the clock ports through buffers and clock gates, the
# builder's and those that repair_design put on long clock wires (wire*) alike.
set ::clock_eco_tree {}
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
    if {![string match BUF* $master] || [dict exists $::clock_eco_tree $inst]} continue
    dict set ::clock_eco_tree $inst 1
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} { lappend queue $out }
  }
}
proc clock_eco_is_tree_buffer {inst} {
  dict exists $::clock_eco_tree $inst
}
# a tree buffer that drives something; the builder's dummy loads (clkload*) drive nothing
proc clock_eco_drives {inst} {
  if {![clock_eco_is_tree_buffer $inst]} { return 0 }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { return 1 }
  }
  return 0
}
proc clock_eco_is_register_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF|DLL|DHL)} $master]}
}

# 1. buffers far from their loads
set core [$block getCoreArea]
set macro_boxes [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
set moved_buffers 0
set kept_buffers 0
set ::clock_eco_moved {}
foreach inst [$block getInsts] {
  if {![clock_eco_is_tree_buffer $inst]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] < $min_fanout} continue
  set sum_x 0
  set sum_y 0
  set span_box {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr sum_x $x
    incr sum_y $y
    if {$span_box eq ""} {
      set span_box [list $x $y $x $y]
    } else {
      lassign $span_box x0 y0 x1 y1
      set span_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  set cx [expr {$sum_x / [llength $loads]}]
  set cy [expr {$sum_y / [llength $loads]}]
  set box [$inst getBBox]
  set ix [expr {([$box xMin] + [$box xMax]) / 2}]
  set iy [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {double(abs($cx - $ix) + abs($cy - $iy)) / $dbu}]
  if {$distance <= $min_um} continue
  # A centre over a tile or an SRAM has no row: the buffer goes to the load nearest that centre
  # if its loads lie within CLOCK_ECO_MAX_SPAN_UM (half-perimeter), and stays where they spread
  # wider, since at one end of them it would drive the whole span (clkbuf_6_58_0_clk_regs rose
  # from 44 to 106 ps so in the global router's estimate).
  set covered 0
  foreach macro $macro_boxes {
    if {$cx > [$macro xMin] && $cx < [$macro xMax] && $cy > [$macro yMin] && $cy < [$macro yMax]} { set covered 1 }
  }
  if {$covered} {
    set nearest ""
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lassign [[$iterm getInst] getLocation] lx ly
      set d [expr {abs($lx - $cx) + abs($ly - $cy)}]
      if {$nearest eq "" || $d < $best} {
        set nearest [$iterm getInst]
        set best $d
      }
    }
    set span [expr {double([lindex $span_box 2] - [lindex $span_box 0] + [lindex $span_box 3] - [lindex $span_box 1]) / $dbu}]
    if {$nearest eq "" || $span > $max_span_um} {
      puts [format "clock eco: %s (%d loads) stays, %.1f um from its loads, whose centre lies on a macro and which span %.1f um" \
        [$inst getName] [llength $loads] $distance $span]
      incr kept_buffers
      continue
    }
    lassign [$nearest getLocation] cx cy
    puts [format "clock eco: %s has its loads' centre on a macro and goes beside %s" [$inst getName] [$nearest getName]]
  }
  set x [expr {min(max($cx - [$box getDX] / 2, [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max($cy - [$box getDY] / 2, [$core yMin]), [$core yMax] - [$box getDY])}]
  puts [format "clock eco: %s (%d loads) moves %.1f um, from (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
    [llength $loads] $distance [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}] \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::clock_eco_moved $inst 1
  incr moved_buffers
}

# 2. A tree buffer whose loads span more than CLOCK_ECO_SPLIT_UM (half-perimeter) and that stayed
#    where it was gets a twin, of its own master and on its own input net, at the centre of the
#    loads that lie further than the nearest half from it; those loads move to the twin.
set split_um [expr {[info exists ::env(CLOCK_ECO_SPLIT_UM)] ? $::env(CLOCK_ECO_SPLIT_UM) : 100}]
set split_buffers 0
foreach inst [dict keys $::clock_eco_tree] {
  if {[dict exists $::clock_eco_moved $inst]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 4} continue
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span <= $split_um} continue
  lassign [$inst getLocation] ix iy
  set ranked [lsort -real -index 3 [lmap load $loads {
    lassign $load iterm x y
    list $iterm $x $y [expr {abs($x - $ix) + abs($y - $iy)}]
  }]]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set cx [expr {$sum_x / [llength $far]}]
  set cy [expr {$sum_y / [llength $far]}]
  foreach macro $macro_boxes {
    if {$cx > [$macro xMin] && $cx < [$macro xMax] && $cy > [$macro yMin] && $cy < [$macro yMax]} {
      # on a macro: beside the far load nearest the centre
      set best ""
      foreach load $far {
        set d [expr {abs([lindex $load 1] - $cx) + abs([lindex $load 2] - $cy)}]
        if {$best eq "" || $d < $best} { set best $d; set spot [lrange $load 1 2] }
      }
      lassign $spot cx cy
      break
    }
  }
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
  set box [$twin getBBox]
  $twin setLocation [expr {min(max($cx - [$box getDX] / 2, [$core xMin]), [$core xMax] - [$box getDX])}] \
    [expr {min(max($cy - [$box getDY] / 2, [$core yMin]), [$core yMax] - [$box getDY])}]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  [$twin findITerm Y] connect $twin_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  puts [format "clock eco: %s drives loads over %.1f um; its twin at (%.2f, %.2f) takes the %d furthest" \
    [$inst getName] $span [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $far]]
  incr split_buffers
}

# 3. register clock pins on inner nets
set leaves {}
foreach inst [$block getInsts] {
  if {![clock_eco_is_tree_buffer $inst]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set registers 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[clock_eco_is_register_clock $iterm]} { incr registers } elseif {[clock_eco_drives [$iterm getInst]]} { incr buffers }
  }
  if {$registers > 0 && $buffers == 0} { lappend leaves $inst }
}
set moved_pins 0
foreach inst [$block getInsts] {
  if {![clock_eco_is_tree_buffer $inst]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[clock_eco_is_register_clock $iterm]} { lappend registers $iterm } elseif {[clock_eco_drives [$iterm getInst]]} { incr buffers }
  }
  if {$buffers == 0} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set d [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $d < $best} {
        set nearest $leaf
        set best $d
      }
    }
    if {$nearest eq ""} { error "clock eco: no leaf net for [[$iterm getInst] getName]" }
    set leaf_net [[$nearest findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    puts [format "clock eco: %s/CLK from inner net %s to leaf net %s, %.1f um from its buffer" \
      [[$iterm getInst] getName] [$net getName] [$leaf_net getName] [expr {double($best) / $dbu}]]
    incr moved_pins
  }
}
puts "clock eco: $moved_buffers tree buffers moved to their loads ($kept_buffers kept), $split_buffers split, $moved_pins register clock pins moved to leaf nets"
