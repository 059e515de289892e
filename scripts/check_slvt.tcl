# SLVT share of the tile's cells on its final database, at most 35%.
# openroad -exit scripts/check_slvt.tcl, with TILE_ODB to name another database.

set odb_file build/tile/results/asap7/tile/base/6_final.odb
if {[info exists ::env(TILE_ODB)]} { set odb_file $::env(TILE_ODB) }
set limit 0.35

read_db $odb_file
set block [ord::get_db_block]

# Taps, fillers and decaps carry no logic, so they are left out of both counts.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

set share [expr {$cells ? double($slvt) / $cells : 1.0}]
puts [format "slvt %d of %d cells, %.1f%%" $slvt $cells [expr {100 * $share}]]
if {!$cells || $share > $limit} {
  puts [format "check_slvt: FAIL, above %.0f%%" [expr {100 * $limit}]]
  exit 1
}
puts "check_slvt: pass"
