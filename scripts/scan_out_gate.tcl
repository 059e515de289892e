# scan_out gating: each scan_out port is driven by AND(chain end, enable) and a BUFx2 port
# buffer, so that the port is 0 outside test, as the RTL's tie, and known after reset, where the
# chain's last flop and latch are not. The enable is the input port named by
# ::scan_out_enable_port: scan_en unless the level names another. The tile names test_mode,
# which is static in every mode, so that no path runs from scan_en through a tile's scan_out
# into the next tile's scan input. The ANDs take the enable through a buffer of their own, so
# that both ports keep a buffer. Sourced after the stitch and again in the ECO stage, where it
# mends databases stitched before: a port buffer with no AND ahead of it (cluster), an AND on
# the port with no buffer after it (tile), an AND on the unbuffered enable net, or an enable
# buffer on another port (the tile's, stitched on scan_en).

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc scan_out_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# the enable for the gates, from a buffer of their own amid the scan_out pins, so that the long
# wire and the twelve loads stay off the port's other loads (scan_en reaches every SE pin)
if {![info exists ::scan_out_enable_port]} { set ::scan_out_enable_port scan_en }
set enable_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set enable_bterm [$block findBTerm $::scan_out_enable_port]
if {$enable_bterm eq "NULL"} { error "scan_out_gate: no port $::scan_out_enable_port" }
set enable_port_net [$enable_bterm getNet]
set enable_buffer [$block findInst scan_out_enable_buffer]
if {$enable_buffer eq "NULL"} {
  set core [$block getCoreArea]
  set sum_x 0
  set sum_y 0
  for {set c 0} {$c < 12} {incr c} {
    set box [lindex [[lindex [[$block findBTerm "scan_out\[$c\]"] getBPins] 0] getBoxes] 0]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {min(max($sum_x / 12, [$core xMin]), [$core xMax] - 4 * [$enable_master getWidth])}]
  set y [expr {min(max($sum_y / 12, [$core yMin]), [$core yMax] - [$enable_master getHeight])}]
  set enable_buffer [odb::dbInst_create $block $enable_master scan_out_enable_buffer]
  $enable_buffer setLocation $x $y
  $enable_buffer setPlacementStatus PLACED
  [$enable_buffer findITerm A] connect $enable_port_net
  [$enable_buffer findITerm Y] connect [odb::dbNet_create $block scan_out_enable]
}
set enable_net [[$enable_buffer findITerm Y] getNet]
# an enable buffer on another port is moved to this one
set retied 0
if {[[$enable_buffer findITerm A] getNet] ne $enable_port_net} {
  [$enable_buffer findITerm A] disconnect
  [$enable_buffer findITerm A] connect $enable_port_net
  set retied 1
}

set gated 0
set buffered 0
set moved 0
for {set c 0} {$c < 12} {incr c} {
  set port_net [[$block findBTerm "scan_out\[$c\]"] getNet]
  set driver [scan_out_driver $port_net]
  if {$driver eq "NULL"} { error "scan_out_gate: scan_out\[$c\] has no driver" }
  set location [$driver getLocation]

  # an AND on the port gets a port buffer after it
  if {[string match AND2* [[$driver getMaster] getName]]} {
    set gate $driver
    set gate_net [odb::dbNet_create $block scan_out_gated_$c]
    [$gate findITerm Y] disconnect
    [$gate findITerm Y] connect $gate_net
    set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$c]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $port_net
    incr buffered
  } elseif {[string match BUF* [[$driver getMaster] getName]]} {
    set buffer $driver
    set gate [scan_out_driver [[$buffer findITerm A] getNet]]
    # a port buffer with no AND ahead of it gets one
    if {$gate eq "NULL" || ![string match AND2* [[$gate getMaster] getName]]} {
      set data_net [[$buffer findITerm A] getNet]
      set gate [odb::dbInst_create $block $gate_master scan_out_gate_$c]
      $gate setLocation {*}$location
      $gate setPlacementStatus PLACED
      set gate_net [odb::dbNet_create $block scan_out_gated_$c]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $gate_net
      [$gate findITerm A] connect $data_net
      [$gate findITerm Y] connect $gate_net
      incr gated
    }
  } else {
    error "scan_out_gate: scan_out\[$c\] is driven by [[$driver getMaster] getName]"
  }

  # the AND's enable from behind the input buffer
  set enable_pin [$gate findITerm B]
  if {[$enable_pin getNet] ne $enable_net} {
    if {[$enable_pin getNet] ne "NULL"} { $enable_pin disconnect }
    $enable_pin connect $enable_net
    incr moved
  }
}
puts "scan_out_gate: $gated AND gates added, $buffered port buffers added, $moved enables moved\
  to [$enable_buffer getName], which is on $::scan_out_enable_port[expr {$retied ? " (moved)" : ""}]"
