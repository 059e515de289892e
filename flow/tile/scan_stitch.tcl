# Twelve chains by location. The scan flops are split by height into twelve bands of equal
# count, chain c taking band c from its scan_in pin on the west edge to its scan_out pin on
# the east edge. Within a band the chain snakes up and down columns 2.16 um wide.
#
# A hop between flops on different clock branches (behind different clock gates, or one gated
# and one not) sees the skew between the branches and needed a hold buffer in nearly every case,
# against one hop in fifteen on a shared branch. So a band is first cut into groups of one
# branch within 10.8 um slices, the groups are taken from west to east, and the chain snakes
# within each group.

set chains 12
set column_width 2.16
set slice_width 10.8

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set clock [[$block findBTerm clk] getNet]

# cells left driving nothing once a port is taken over, such as the ties on scan_out
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {!$loads && ![llength [$net getBTerms]] && $driver ne ""} { remove_unloaded $driver }
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [[lindex [$bterm getBPins] 0] getBBox]
}

# the clock gate in front of a flop, or clk
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return [$net getName]
}

proc lockup {name x y} {
  upvar block block latch_master latch_master clock clock
  set latch [odb::dbInst_create $block $latch_master $name]
  [$latch findITerm CLK] connect $clock
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# scan flops with their place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
set flops [lsort -integer -index 2 $flops]

set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# chain c: scan_in\[c\], lockup latch, flops from scan_in to scan_out, lockup latch, scan_out\[c\]"
puts $order_file "# SDFH has only QN, so every flop inverts: a flop's number is its inversions from scan_in,"
puts $order_file "# and a chain's parity is its length modulo 2."

set start 0
for {set c 0} {$c < $chains} {incr c} {
  set length [expr {$count / $chains + ($c < $count % $chains)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # groups of one clock branch and slice, west to east by their centre
  set groups [dict create]
  foreach entry $band {
    lassign $entry inst x y
    set slice [expr {int(($x - [$core xMin]) / ($slice_width * $dbu))}]
    dict lappend groups [list [clock_branch $inst] $slice] $entry
  }
  set ranked {}
  dict for {key members} $groups {
    set sum 0
    foreach entry $members { incr sum [lindex $entry 1] }
    lappend ranked [list [expr {$sum / [llength $members]}] $members]
  }

  # snake up and down columns within each group
  set ordered {}
  foreach group [lsort -integer -index 0 $ranked] {
    set keyed {}
    foreach entry [lindex $group 1] {
      lassign $entry inst x y
      set column [expr {int(($x - [$core xMin]) / ($column_width * $dbu))}]
      set height [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $height $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }

  # lockup latch at scan_in, on the pin's height at the west edge of the core
  set in_net [port_net "scan_in\[$c\]"]
  foreach iterm [$in_net getITerms] { remove_unloaded [$iterm getInst] }
  set in_pin [pin_box "scan_in\[$c\]"]
  set in_latch [lockup scan_in_lockup_$c [$core xMin] [$in_pin yMin]]
  [$in_latch findITerm D] connect $in_net
  set previous [output_net $in_latch Q]

  puts $order_file "chain $c scan_in\[$c\] scan_out\[$c\] length $length parity [expr {$length % 2}]"
  puts $order_file "  latch scan_in_lockup_$c"
  set position 0
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    incr position
    puts $order_file "  flop [$inst getName] $position"
  }

  # lockup latch at scan_out, in place of the tie that the RTL leaves on the port
  set out_name "scan_out\[$c\]"
  set out_net [port_net $out_name]
  set drivers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    $iterm disconnect
  }
  foreach driver $drivers { remove_unloaded $driver }
  set out_pin [pin_box $out_name]
  set out_x [expr {[$core xMax] - [$latch_master getWidth]}]
  set out_latch [lockup scan_out_lockup_$c $out_x [$out_pin yMin]]

  # The stitch takes the place of the port buffer, so scan_out gets one of its own again.
  set port_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$c]
  $port_buffer setLocation [expr {$out_x - [$buffer_master getWidth]}] [$out_pin yMin]
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm Y] connect $out_net
  set out_net [output_net $out_latch Q]
  [$port_buffer findITerm A] connect $out_net
  [$out_latch findITerm D] connect $previous
  puts $order_file "  latch scan_out_lockup_$c"
  puts $order_file "end"
  puts "scan: chain $c has $length flops"
}
close $order_file

# every scan enable pin, on flops and clock gates, must come from scan_en through buffers only
proc driven_from {net port} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    return [driven_from [[$inst findITerm A] getNet] $port]
  }
  return 0
}
set enables 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} continue
  if {[$pin getNet] eq "NULL" || ![driven_from [$pin getNet] scan_en]} {
    error "[$inst getName]/SE is not driven from scan_en"
  }
  incr enables
}
puts "scan: $count flops in $chains chains, $enables enable pins on scan_en"

# scan_out held at 0 outside test mode; test_mode is static, so that scan_en has no path through
# scan_out to the next tile
set ::scan_out_enable_port test_mode
source scripts/scan_out_gate.tcl

# repair and stitching add cells after the grid was connected
global_connect
