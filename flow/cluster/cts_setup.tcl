# clock slew
configure_cts_characterization -max_slew 60

# SRAM clock pins
# The builder puts the SRAMs on the tiles' macro tree, which the tiles' own insertion delay
# holds back about 200 ps less than the register tree, so the SRAMs would be clocked well ahead
# of the bank registers. Their clock pins leave the net here and post_cts.tcl hangs each one on
# the nearest leaf of the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  if {[[$inst getMaster] getName] eq "katla_tile"} continue
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "sram clock pins: [llength $::sram_clock_pins] taken off the tree"
