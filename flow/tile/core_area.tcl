# Core of the tile from the synthesized netlist: the cell area after scan insertion over 0.60,
# 1.4 wide for each 1 tall. Scan growth is counted exactly: every DFFHQNx<n> becomes the
# SDFHx<n> of the same drive and Vt, and each of the 12 chains gets two DLLx1 lockup latches.
# Placement buffers and taps come on top, so the placed utilization ends a few points higher.

set utilization 0.60
set aspect 1.4
set chains 12
set margin 1.08

read_db $::env(SYNTH_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  upvar dbu dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cells and scan growth
set cell_area 0.0
set growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set growth [expr {$growth + [master_area $scan_master] - [master_area $master]}]
    incr flops
  }
}
set latch [$db findMaster DLLx1_ASAP7_75t_L]
set lockups [expr {2 * $chains * [master_area $latch]}]
set scan_area [expr {$cell_area + $growth + $lockups}]

# outline on the row and site grid
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq "asap7sc7p5t"} { set site $candidate }
  }
}
set row [expr {double([$site getHeight]) / $dbu}]
set column [expr {double([$site getWidth]) / $dbu}]
set core [expr {$scan_area / $utilization}]
set height [expr {$row * round(sqrt($core / $aspect) / $row)}]
set width [expr {$column * round($height * $aspect / $column)}]
puts [format "outline from the netlist: core %.3f x %.3f um" $width $height]

# Once the cluster's floorplan is built on the tile's outline (its pitch and channels), the
# outline is held: TILE_DIE gives the die, and the netlist's utilization after scan must stay
# within 3 points of the target in it.
if {[info exists ::env(TILE_DIE)] && $::env(TILE_DIE) ne ""} {
  lassign $::env(TILE_DIE) fixed_width fixed_height
  set width [expr {$fixed_width - 2 * $margin}]
  set height [expr {$fixed_height - 2 * $margin}]
  set fixed_utilization [expr {$scan_area / ($width * $height)}]
  if {abs($fixed_utilization - $utilization) > 0.03} {
    puts [format "Error: utilization %.3f after scan in the held outline, more than 0.03 from %.2f" \
      $fixed_utilization $utilization]
    exit 1
  }
  puts [format "outline held at die %.3f x %.3f um" $fixed_width $fixed_height]
}

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "cells %d, area %.1f um2, flops %d, scan growth %.1f um2, lockups %.1f um2" \
  [llength [$block getInsts]] $cell_area $flops $growth $lockups]
puts [format "core %.3f x %.3f um (%.1f um2), utilization %.3f after scan" \
  $width $height [expr {$width * $height}] [expr {$scan_area / ($width * $height)}]]

set out [open $::env(CORE_AREA_FILE) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
close $out
