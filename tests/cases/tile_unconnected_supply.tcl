# A placed tile for check_floorplan with one buffer's VDD pin taken off its net.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} break
}
[$inst findITerm VDD] disconnect
puts "disconnected [$inst getName]/VDD"

write_db $::env(BAD_ODB)
