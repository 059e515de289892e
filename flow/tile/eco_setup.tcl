# clock pins that the tree builder dropped
source flow/tile/clock_pins.tcl

# scan_out gating, for a database stitched before the stitch gave the gate a port buffer or took
# its enable from test_mode
set ::scan_out_enable_port test_mode
source scripts/scan_out_gate.tcl

# scan_en's hold at the SE pins. With the gates' enable buffer off it, the scan_en port's net is
# lighter, and u_halo_north/g_word[0].buffer_word[1]/SE missed hold by 17.3 ps at SS in shift
# (tile-signoff-6). The ECO's analysis reads that net from the routed SPEF, made before the move,
# and does not see it. A delay cell between the port and its input buffer delays every SE pin;
# scan_en has half the shift period for setup and is held by case analysis in the other modes.
set block [ord::get_db_block]
if {[$block findInst scan_en_hold_delay] eq "NULL"} {
  set port_net [[$block findBTerm scan_en] getNet]
  set port_loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $port_loads] != 1} { error "eco_setup: scan_en drives [llength $port_loads] pins, not its input buffer alone" }
  set buffer_pin [lindex $port_loads 0]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] scan_en_hold_delay]
  set delay_net [odb::dbNet_create $block scan_en_delayed]
  $buffer_pin disconnect
  $buffer_pin connect $delay_net
  [$delay findITerm A] connect $port_net
  [$delay findITerm Y] connect $delay_net
  $delay setLocation {*}[[$buffer_pin getInst] getLocation]
  $delay setPlacementStatus PLACED
  puts "eco_setup: scan_en_hold_delay between scan_en and [[$buffer_pin getInst] getName]"
}
