# Tiles in two rows of four, tile t = 4 * row + column, all R0. Each tile's two
# macros stand in the band on the far side of its row: bank 0 under the tile's
# west edge, mirrored (MY) so that its pins face east, and bank 1 under the
# east edge, R0 with its pins facing west. The bank logic fills the space
# between them. Macros sit on the core's edge.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

proc place_fixed {inst x y orientation} {
  set x [katla::snap $x 0.048]
  set y [katla::snap $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# instance names keep the netlist's escapes, as in g_tile\[3\].u_tile

# tiles
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "katla_tile"} continue
  regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> t
  set x [lindex $::katla::column_x [expr {$t % 4}]]
  set y [lindex $::katla::row_y [expr {$t / 4}]]
  place_fixed $inst $x $y R0
}

# macros, lower row's in the south band and upper row's in the north band
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  regexp {g_bank\\?\[(\d+)\\?\]\.g_macro\\?\[(\d+)\\?\]} [$inst getName] -> t bank
  set x [lindex $::katla::column_x [expr {$t % 4}]]
  if {$bank == 1} {
    set x [expr {$x + $::katla::tile_width - $::katla::sram_width}]
  }
  set y [expr {$t < 4 ? $::katla::core_bottom + 0.047 : $::katla::core_top - $::katla::sram_height}]
  place_fixed $inst $x $y [expr {$bank == 0 ? "MY" : "R0"}]
}

# channels hold repeaters only: soft blockages keep the placer's density out, while the
# legalizer still takes buffers there; band_snap.tcl takes back to the bands the logic that the
# global placer draws towards the tiles' edge pins
set rows_bottom [lindex $::katla::row_y 0]
set rows_top [expr {[lindex $::katla::row_y 1] + $::katla::tile_height}]
set edges [list 0.0]
foreach x $::katla::column_x {
  lappend edges $x [expr {$x + $::katla::tile_width}]
}
lappend edges $::katla::die_width
foreach {left right} $edges {
  set blockage [odb::dbBlockage_create $block [katla::um $left] [katla::um $rows_bottom] \
    [katla::um $right] [katla::um $rows_top]]
  $blockage setSoft
}
set middle_bottom [expr {$rows_bottom + $::katla::tile_height}]
set middle_top [lindex $::katla::row_y 1]
set blockage [odb::dbBlockage_create $block 0 [katla::um $middle_bottom] \
  [katla::um $::katla::die_width] [katla::um $middle_top]]
$blockage setSoft

# bands: each bank loop should stay in the band of its tile row, banks 4 to 7
# and the north halo registers in the north band, the rest in the south band.
# The regions guide the placer but do not hold it: a fence needs groups, and
# with them the repair buffers that join no group stop legalization.
set south [odb::dbRegion_create $block south_band]
odb::dbBox_create $south 0 0 [katla::um $::katla::die_width] [katla::um $rows_bottom]
set north [odb::dbRegion_create $block north_band]
odb::dbBox_create $north 0 [katla::um $rows_top] [katla::um $::katla::die_width] \
  [katla::um $::katla::die_height]

set band_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^g_bank\\?\[[4-7]\\?\]} $name] || [regexp {^(north_rx|halo_n_tx)} $name]} {
    dict set band_of $name $north
  } elseif {[string first / $name] >= 0 || [regexp {^(south_rx|halo_s_tx|reset_stage)} $name]} {
    dict set band_of $name $south
  }
}

# glue logic at the top joins the band of the cells it connects, where that is one band
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $band_of $name] || [[$inst getMaster] isBlock]} continue
    set bands {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $band_of $other_name]} { lappend bands [dict get $band_of $other_name] }
      }
    }
    set bands [lsort -unique $bands]
    if {[llength $bands] == 1} { dict set band_of $name [lindex $bands 0] }
  }
}

dict for {name region} $band_of {
  $region addInst [$block findInst $name]
}
puts "bands: [llength [$south getRegionInsts]] cells in the south band, [llength [$north getRegionInsts]] in the north band"
