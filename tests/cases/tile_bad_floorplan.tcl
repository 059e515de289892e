# A placed tile with three faults for check_floorplan: out_valid moved to the west edge,
# halo_n_rx_valid moved to M4, and the lockup latch at the end of chain 3 removed.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set pin [lindex [[$block findBTerm out_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [$die xMin] $y [expr {[$die xMin] + 192}] [expr {$y + $height}]

set pin [lindex [[$block findBTerm halo_n_rx_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] {*}$rect

odb::dbInst_destroy [$block findInst scan_out_lockup_3]

write_db $::env(BAD_ODB)
