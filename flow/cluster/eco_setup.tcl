# delay cells for the SRAM inputs' hold, as after the tree
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]

# scan_out: a database stitched before the stitch gated its ports has a BUFx2 at each; it becomes
# the AND with scan_en that the stitch now places, so that the port is 0 outside shift and known
# after reset. On a database stitched with the AND this does nothing.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
for {set c 0} {$c < 12} {incr c} {
  set buffer [$block findInst scan_out_buffer_$c]
  if {$buffer eq "NULL"} continue
  set data [[$buffer findITerm A] getNet]
  set port [[$buffer findITerm Y] getNet]
  set location [$buffer getLocation]
  odb::dbInst_destroy $buffer
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$c]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $port
  incr swapped
}
puts "eco: $swapped scan_out port buffers replaced by AND gates with scan_en"
