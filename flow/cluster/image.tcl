# cell outlines by unit, for image.py
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(IMAGE_BOXES) w]

proc box_line {kind box} {
  upvar dbu dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [regexp {^(FILLER|DECAP)} $master]} continue
  switch -regexp -- $name {
    {^(clk_spine|clk_band|clkbuf|clkload|delaybuf)} { set kind clock }
    {(^|/)hold\d+$} { set kind hold }
    {(place|wire|rebuffer|split|load_slew|input|output|clone)\d+$} { set kind repeater }
    {^g_tile} { set kind tile }
    {u_sram/u_macro$} { set kind macro }
    {^g_bank\\?\[[0-7]\\?\]\.u_bank/} { set kind bank }
    {^u_seq/} { set kind sequencer }
    {^u_cfg/} { set kind configuration }
    {^u_mbist/} { set kind mbist }
    {^(u_tap|u_.*sync)/} { set kind test }
    default { set kind other }
  }
  puts $out [box_line $kind [$inst getBBox]]
}
close $out
