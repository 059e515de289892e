# Twelve chains by location, each scan_in[c], top segment A, the tiles in the
# order 0 1 2 3 7 6 5 4 (already joined in the netlist), top segment B and
# scan_out[c]. Segment A takes the scan flops of the south band and B those of
# the north band, each split by height into twelve stripes of equal count, so
# that the chains agree within two flops at the top. A runs west along its
# stripe from the scan pins in column 3 to tile 0's west edge, and B east
# from tile 4 to the east end and down to the scan pins.

set chains 12
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] yCenter]}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# cells left driving nothing once a port is taken over, such as the ties on scan_out
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
  }
  odb::dbInst_destroy $inst
}

# stripes of equal count by height, each ordered along x
proc stripes {flops chains west_first} {
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set result {}
  set start 0
  for {set c 0} {$c < $chains} {incr c} {
    set length [expr {$count / $chains + ($c < $count % $chains)}]
    set stripe [lsort -integer -index 1 [lrange $flops $start [expr {$start + $length - 1}]]]
    if {!$west_first} { set stripe [lreverse $stripe] }
    lappend result [lmap entry $stripe { lindex $entry 0 }]
    incr start $length
  }
  return $result
}

# scan flops of the top, by band
set south {}
set north {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  if {$y > $middle} { lappend north [list $inst $x $y] } else { lappend south [list $inst $x $y] }
}
set segments_a [stripes $south $chains 0]
set segments_b [stripes $north $chains 1]

set tile_first [$block findInst {g_tile\[0\].u_tile}]
set tile_last [$block findInst {g_tile\[4\].u_tile}]

set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# chain c: scan_in\[c\], segment A, tiles 0 1 2 3 7 6 5 4, segment B, scan_out\[c\]"
puts $order_file "# SDFH has only QN, so every top flop inverts; the tiles' own order is in the tile flow's scan_chains.txt"

for {set c 0} {$c < $chains} {incr c} {
  # segment A: the port net now feeds A's first flop, and A's last flop tile 0
  set in_net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set tile_in [$tile_first findITerm "scan_in\[$c\]"]
  $tile_in disconnect
  set previous $in_net
  foreach inst [lindex $segments_a $c] {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  $tile_in connect $previous

  # segment B: from tile 4's scan_out to the scan_out port, in place of its tie
  set previous [output_net $tile_last "scan_out\[$c\]"]
  foreach inst [lindex $segments_b $c] {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set out_port [$block findBTerm "scan_out\[$c\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    remove_unloaded $driver
  }

  # The stitch takes the place of the port buffer, so scan_out gets one of its own again.
  set out_box [lindex [[lindex [$out_port getBPins] 0] getBoxes] 0]
  set port_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$c]
  $port_buffer setLocation [$out_box xMin] [expr {[$core yMin]}]
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm Y] connect $out_net
  [$port_buffer findITerm A] connect $previous

  set length_a [llength [lindex $segments_a $c]]
  set length_b [llength [lindex $segments_b $c]]
  puts $order_file "chain $c scan_in\[$c\] scan_out\[$c\] top $length_a + $length_b"
  foreach inst [lindex $segments_a $c] { puts $order_file "  a [$inst getName]" }
  puts $order_file "  tiles 0 1 2 3 7 6 5 4"
  foreach inst [lindex $segments_b $c] { puts $order_file "  b [$inst getName]" }
  puts $order_file "end"
  puts "scan: chain $c has $length_a + $length_b top flops"
}
close $order_file

# scan_out held at 0 outside shift
source scripts/scan_out_gate.tcl

# new cells join the supplies
global_connect
