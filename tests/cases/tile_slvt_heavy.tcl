# A final tile with every LVT and RVT logic cell swapped to its SLVT twin, for check_slvt.
read_db $::env(GOOD_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
  }
}

write_db $::env(BAD_ODB)
