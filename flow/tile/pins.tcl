source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_length 0.192

# ports matching a pattern, in bit order
proc ports {pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
    lappend found [list $bit $name]
  }
  if {![llength $found]} { error "no port matches $pattern" }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# one scan port after each twelfth of the other ports, so that chain c enters and leaves
# at the height of its own band
proc with_scan {ports scan} {
  set step [expr {double([llength $ports]) / [llength $scan]}]
  set result {}
  set next 0
  foreach port $ports {
    lappend result $port
    if {$next < [llength $scan] && [llength $result] - $next >= round(($next + 0.5) * $step)} {
      lappend result [lindex $scan $next]
      incr next
    }
  }
  return [concat $result [lrange $scan $next end]]
}

# nearest track of the layer to a coordinate, clear of the layer's straps
proc track {layer axis position} {
  upvar block block tech tech dbu dbu core core straps straps
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set low [expr {$axis eq "y" ? [$core yMin] : [$core xMin]}]
  set clearance [expr {round(0.064 * $dbu)}]
  set best {}
  foreach candidate $tracks {
    if {[dict exists $straps $layer]} {
      dict with straps $layer {
        set phase [expr {($candidate - $low - round(($offset - $width / 2) * $dbu)) % round($pitch * $dbu)}]
        set occupied [expr {round((2 * $width + $spacing) * $dbu)}]
        if {$phase < $occupied + $clearance || $phase > round($pitch * $dbu) - $clearance} continue
      }
    }
    if {$best eq "" || abs($candidate - $position) < abs($best - $position)} { set best $candidate }
  }
  return $best
}

# ports spread evenly from low to high along an edge, layers taken in turn
proc edge {ports side layers low high} {
  upvar block block tech tech dbu dbu die die core core straps straps pin_length pin_length
  set count [llength $ports]
  set axis [expr {$side in {west east} ? "y" : "x"}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set along [expr {round(($low + ($high - $low) * ($index + 0.5) / $count) * $dbu)}]
    set along [expr {double([track $layer $axis $along]) / $dbu}]
    switch $side {
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
    }
    set size [expr {$axis eq "y" ? [list $pin_length $width] : [list $width $pin_length]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# west: the stream in bit order around the control word, the clock and the test inputs
set control [concat \
  [ports ctl_halo_s] [ports ctl_tx_s] [ports ctl_release_s] [ports stat_halo_s_ready] \
  [ports in_valid] [ports ctl_start] [ports ctl_pair*] [ports ctl_abort] \
  [ports ctl_cfg] [ports ctl_cfg_sel*] \
  [ports rst_n] [ports clk] [ports scan_en] [ports test_mode] \
  [ports stat_halo_n_ready] [ports ctl_release_n] [ports ctl_tx_n] [ports ctl_halo_n]]
set stream [ports in_data*]
set west [concat [lrange $stream 0 31] $control [lrange $stream 32 63]]
edge [with_scan $west [ports scan_in*]] west {M4 M6} $core_bottom [expr {$core_bottom + $core_height}]

# east: results facing the stream bits they come from
set results [ports out_data*]
set east [concat [lrange $results 0 31] [ports out_valid] [lrange $results 32 63]]
edge [with_scan $east [ports scan_out*]] east {M4 M6} $core_bottom [expr {$core_bottom + $core_height}]

# north and south: halo links over the west half, where the receive and transmit buffers meet
# the input stage. Receive and transmit bits alternate, and each north pin lies exactly above
# the south pin that it is linked to in the tile above.
proc halo {edge first second} {
  set result [concat \
    [ports ${edge}_${first}_valid] [ports ${edge}_${second}_valid] \
    [ports ${edge}_${first}_first] [ports ${edge}_${second}_first]]
  foreach a [ports ${edge}_${first}_data*] b [ports ${edge}_${second}_data*] {
    lappend result $a $b
  }
  return $result
}

set halo_low [expr {$core_left + 0.10 * $core_width}]
set halo_high [expr {$core_left + 0.55 * $core_width}]
edge [halo halo_n rx tx] north {M5} $halo_low $halo_high
edge [halo halo_s tx rx] south {M5} $halo_low $halo_high
