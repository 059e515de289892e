# A placed cluster with one fault per floorplan rule: tile 1 moved 2.030 um east so that the
# channel west of it is 14 um, tile 6 mirrored, macro 1 of bank 2 mirrored so that its pins face
# away from its bank logic, the halo_n register of halo_n_tx_data[5] moved into the south band,
# fab_rx_valid on the north edge, halo_n_rx_data[0] on M8, the net of halo_n_rx_data[1]
# wired on M8, and the configuration unit's first register in the channel between the rows.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# a new lower-left corner or orientation, keeping the placement status
proc move {inst x y {orientation ""}} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {$orientation ne ""} { $inst setOrient $orientation }
  set box [$inst getBBox]
  set location [$inst getLocation]
  $inst setLocation [expr {[lindex $location 0] + $x - [$box xMin]}] [expr {[lindex $location 1] + $y - [$box yMin]}]
  $inst setPlacementStatus $status
}

set tile [$block findInst {g_tile\[1\].u_tile}]
move $tile [expr {[[$tile getBBox] xMin] + 2030}] [[$tile getBBox] yMin]

set tile [$block findInst {g_tile\[6\].u_tile}]
move $tile [[$tile getBBox] xMin] [[$tile getBBox] yMin] MX

set macro [$block findInst {g_bank\[2\].g_macro\[1\].u_sram/u_macro}]
move $macro [[$macro getBBox] xMin] [[$macro getBBox] yMin] MY

# the register behind the buffer and inverter of halo_n_tx_data[5]
set net [[$block findBTerm {halo_n_tx_data[5]}] getNet]
while 1 {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set register [$iterm getInst] }
  }
  if {![regexp {^(BUF|HB|INV)} [[$register getMaster] getName]]} break
  set net [[$register findITerm A] getNet]
}
move $register [[$register getBBox] xMin] 20250
puts "moved [$register getName] to y 20.250 um"

# a register of the configuration unit in the middle channel
foreach inst [$block getInsts] {
  if {[string match {u_cfg/*} [$inst getName]] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    set channel_cell $inst
    break
  }
}
move $channel_cell [[$channel_cell getBBox] xMin] 120000
puts "moved [$channel_cell getName] into the channel between the rows"

set pin [lindex [[$block findBTerm fab_rx_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set rect [list [$box xMin] [expr {[$die yMax] - [$box getDY]}] [$box xMax] [$die yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$rect

set pin [lindex [[$block findBTerm {halo_n_rx_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin [$tech findLayer M8] {*}$rect

set net [[$block findBTerm {halo_n_rx_data[1]}] getNet]
# on a routed database the net's own wire goes first, since a net holds one wire
if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 50000 230000
$encoder addPoint 60000 230000
$encoder end

write_db $::env(BAD_ODB)
