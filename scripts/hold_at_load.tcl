# A hold cell with one load more than HOLD_AT_LOAD_UM away moves beside that load, so that the
# long wire stays with the stronger driver that design repair sized. Delay cells are weak
# (HB4xp67 drives 0.67 of a unit), and behind one left 31 to 62 um from its load sign-off read
# up to 495 ps of slew against 320 (cluster-route-7).
set block [ord::get_db_block]
set reach [expr {[info exists ::env(HOLD_AT_LOAD_UM)] ? $::env(HOLD_AT_LOAD_UM) : 30}]
set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
set moved 0
set count 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
  incr count
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || [llength [$out getBTerms]]} continue
  set loads [lmap iterm [$out getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] != 1} continue
  lassign [[lindex $loads 0] getAvgXY] ok x y
  if {!$ok} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($x - $cx) + abs($y - $cy) <= $reach} continue
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "hold at load: $moved of $count hold cells moved beside their one load"
