# The global placer draws top logic towards the tiles' edge pins, over the tiles and into the
# channels, and the legalizer then keeps it in the channels (577 south-band cells in
# cluster-route-8). Every movable cell between the bands goes back into the nearer band before
# the scan stitch and legalization: its depth in the tile rows maps into the band's outer
# SNAP_DEPTH_UM (15 um), in the same order, and its x stays.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set depth [expr {[info exists ::env(SNAP_DEPTH_UM)] ? $::env(SNAP_DEPTH_UM) : 15.0}]
set low [katla::um [lindex $::katla::row_y 0]]
set high [katla::um [expr {[lindex $::katla::row_y 1] + $::katla::tile_height}]]
set half [expr {($high - $low) / 2.0}]
set moved {south 0 north 0}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set height [$box getDY]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y <= $low || $y >= $high} continue
  if {$y - $low < $high - $y} {
    set new [expr {$low - $height - round(($y - $low) / $half * [katla::um $depth])}]
    dict incr moved south
  } else {
    set new [expr {$high + round(($high - $y) / $half * [katla::um $depth])}]
    dict incr moved north
  }
  $inst setLocation [$box xMin] $new
}
puts "band snap: [dict get $moved south] cells into the south band, [dict get $moved north] into the north band"
