# Every pin is on the south edge except halo_n_*, which faces the north band.
# Halo lane k sits under (or over) tile column k, between that column's two
# macros. The fabric streams take the columns next to the die's centre line,
# where the configuration unit is, and clk and rst_n the gap on that line.

source [file join [file dirname [info script]] geometry.tcl]

set pin_step 0.192
set south_y 0.0
set north_y $::katla::die_height

proc place_group {names x y} {
  upvar pin_step pin_step
  foreach name $names {
    set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $track $y] -pin_size {0.024 0.144} -force_to_die_boundary
    set x [expr {$x + $pin_step}]
  }
  return $x
}

proc bus {name from to} {
  set bits {}
  for {set i $from} {$i <= $to} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc halo_lane {side k} {
  set lane {}
  foreach direction {rx tx} {
    lappend lane "halo_${side}_${direction}_valid\[$k\]" "halo_${side}_${direction}_first\[$k\]"
    lappend lane {*}[bus halo_${side}_${direction}_data [expr {16 * $k}] [expr {16 * $k + 15}]]
  }
  return $lane
}

# halo lanes, centred on their tile column
for {set k 0} {$k < 4} {incr k} {
  set lane_width [expr {36 * $pin_step}]
  set x [expr {[lindex $::katla::column_x $k] + ($::katla::tile_width - $lane_width) / 2}]
  place_group [halo_lane s $k] $x $south_y
  place_group [halo_lane n $k] $x $north_y
}

# fabric streams: receive west of the centre line, transmit east of it
set column1_free [expr {[lindex $::katla::column_x 1] + $::katla::tile_width - $::katla::sram_width - 3}]
set receive [concat fab_rx_valid [bus fab_rx_data 0 127] fab_tx_ready]
place_group $receive [expr {$column1_free - [llength $receive] * $pin_step}] $south_y
set column2_free [expr {[lindex $::katla::column_x 2] + $::katla::sram_width + 3}]
set transmit [concat fab_rx_ready fab_tx_valid [bus fab_tx_data 0 127]]
place_group $transmit $column2_free $south_y

# clock and reset on the centre line, in the gap between the macros
set centre [expr {$::katla::die_width / 2}]
place_group {rst_n clk} [expr {$centre - $pin_step}] $south_y

# test access and scan in column 3, the east end of every scan chain
set column3_free [expr {[lindex $::katla::column_x 3] + $::katla::sram_width + 3}]
set test [concat tck trst_n tap_tms tap_tdi tap_tdo tap_tdo_en scan_en \
  [bus scan_in 0 11] [bus scan_out 0 11]]
place_group $test $column3_free $south_y
