# Tile and band positions, shared by the pin and macro scripts. Tile origins
# sit on 0.048 um in x (M5 pins on track) and 0.192 um in y (M4 and M6 pins on
# track), and channels are rounded down to stay within 12 um.

namespace eval katla {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable tile_master [[ord::get_db] findMaster katla_tile]
  variable sram_master [[ord::get_db] findMaster fakeram_256x64]

  proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
  }

  variable tile_width [expr {[$tile_master getWidth] / double($dbu)}]
  variable tile_height [expr {[$tile_master getHeight] / double($dbu)}]
  variable sram_width [expr {[$sram_master getWidth] / double($dbu)}]
  variable sram_height [expr {[$sram_master getHeight] / double($dbu)}]
  variable die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
  variable die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
  variable core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  variable core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

  variable channel 12.0
  variable band 46.0
  variable pitch_x [snap [expr {$tile_width + $channel}] 0.048]
  variable pitch_y [snap [expr {$tile_height + $channel}] 0.192]
  variable column_x {}
  for {set k 0} {$k < 4} {incr k} {
    lappend column_x [expr {[snap $channel 0.048] + $k * $pitch_x}]
  }
  variable row_y [list [snap $band 0.192] [expr {[snap $band 0.192] + $pitch_y}]]

  # the die in config.mk must leave the east channel and the north band as derived
  variable east_channel [expr {$die_width - [lindex $column_x 3] - $tile_width}]
  variable north_band [expr {$die_height - [lindex $row_y 1] - $tile_height}]
  if {$east_channel > $channel || $east_channel < $channel - 0.2} {
    error "east channel is $east_channel um: the die does not follow the tile width $tile_width"
  }
  if {abs($north_band - $band) > 0.5} {
    error "north band is $north_band um: the die does not follow the tile height $tile_height"
  }

  proc um {value} {
    variable dbu
    return [expr {round($value * $dbu)}]
  }
}
