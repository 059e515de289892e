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
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  switch -regexp -matchvar match -- $name {
    {^g_row\\\[(\d)\\\]\.g_column\\\[(\d)\\\]\.u_pe} { set kind pe[lindex $match 1][lindex $match 2] }
    {^u_halo_(north|south)} { set kind halo_[lindex $match 1] }
    {^u_in/} { set kind input }
    {^u_out/} { set kind output }
    {^u_ctl/} { set kind control }
    {^scan_} { set kind lockup }
    default { set kind other }
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M5 M6}} {
        puts $out [box_line [[$wire getTechLayer] getName] $wire]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [box_line pin_[[$box getTechLayer] getName] $box]
    }
  }
}
close $out
