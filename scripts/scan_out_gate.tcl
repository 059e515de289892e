# scan_out gating: each scan_out port is driven by AND(chain end, scan_en) and a BUFx2 port
# buffer, so that the port is 0 outside shift, as the RTL's tie, and known after reset, where the
# chain's last flop and latch are not. The AND takes scan_en behind its input buffer, so that
# both ports keep a buffer of their own. Sourced after the stitch and again in the ECO stage,
# where it mends databases stitched before: a port buffer with no AND ahead of it (cluster), an
# AND on the port with no buffer after it (tile), or an AND on the unbuffered scan_en net.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc scan_out_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# scan_en behind its input buffer
set enable_port_net [[$block findBTerm scan_en] getNet]
set enable_net NULL
foreach iterm [$enable_port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set enable_net [[$inst findITerm Y] getNet]
    break
  }
}
if {$enable_net eq "NULL"} {
  error "scan_out_gate: scan_en has no input buffer"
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
  behind the scan_en buffer [[scan_out_driver $enable_net] getName]"
