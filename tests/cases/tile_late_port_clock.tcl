# A final tile whose clock buffer in front of the out_valid register is swapped for a delay
# cell, for check_port_clocks. The nets are unchanged, so the tile's SPEF still applies.
read_db $::env(GOOD_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# from out_valid back through buffers to its register
set net [[$block findBTerm out_valid] getNet]
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "out_valid has no driver" }
  if {[$driver findITerm CLK] ne "NULL"} break
  set net [[$driver findITerm A] getNet]
}

# the clock buffer that drives its clock pin
set clock_net [[$driver findITerm CLK] getNet]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
}
puts "slowing [$buffer getName] ([[$buffer getMaster] getName]) in front of [$driver getName]"
$buffer swapMaster [$db findMaster HB1xp67_ASAP7_75t_R]

write_db $::env(BAD_ODB)
