# Clock buffers at the tiles' clock pins, sourced by the third ECO stage (eco3) before its
# repairs.
#
# Each tile's clock pin stands on its west edge, and the tree drives the pins of tiles 4 and 6
# from one BUFx8 in the channel between tiles 4 and 5, over wires of about 180 um that go round
# the tiles: at SS the edge reached those pins with 428 and 401 ps of slew (ECO database of
# cluster-route-7; 130 to 155 ps at tiles 2, 3 and 7). The tile's views take a sharp edge at the
# pin (their checks are scalars), so sign-off through them put the tile's registers about 60 ps
# earlier than flat timing did, which reads hold into tile 4 and inside tiles 4 and 6 worse.
#
# A tile whose clock pin sees more than TILE_CLOCK_SLEW_PS (100) at the slow corner gets a
# buffer beside that pin, on the pin's own net: the slow edge now ends at the buffer, and the
# pin gets a sharp one, so that the views' arrivals hold. The routed net keeps its wire to the
# pin's place until the stage routes it again; so that the repairs read its delay to the
# buffer as it was to the pin, the driver's reduced model and the wire delay to each load are
# carried over from the SPEF (set_pi_model, set_elmore), with the buffer's input in the pin's
# place. The net from the buffer to the pin is a few microns and is read without a wire.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_limit [expr {[info exists ::env(TILE_CLOCK_SLEW_PS)] ? $::env(TILE_CLOCK_SLEW_PS) : 100}]
set master_name BUFx12_ASAP7_75t_L
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} { error "tile clock: no cell $master_name" }

set core [$block getCoreArea]
set halo [expr {2 * $dbu}]
set macro_boxes [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
proc tile_clock_free {x y} {
  global macro_boxes halo core master
  set w [$master getWidth]
  set h [$master getHeight]
  if {$x - $w < [$core xMin] || $x + $w > [$core xMax] || $y - $h < [$core yMin] || $y + $h > [$core yMax]} {
    return 0
  }
  foreach box $macro_boxes {
    if {$x + $w / 2 > [$box xMin] - $halo && $x - $w / 2 < [$box xMax] + $halo \
        && $y + $h / 2 > [$box yMin] - $halo && $y - $h / 2 < [$box yMax] + $halo} {
      return 0
    }
  }
  return 1
}
proc tile_clock_nearest_free {x y} {
  global dbu
  for {set r 0} {$r <= 40} {incr r} {
    for {set dx -$r} {$dx <= $r} {incr dx} {
      set dy [expr {$r - abs($dx)}]
      foreach sy [lsort -unique [list $dy [expr {-$dy}]]] {
        set px [expr {$x + $dx * $dbu}]
        set py [expr {$y + $sy * $dbu}]
        if {[tile_clock_free $px $py]} { return [list $px $py] }
      }
    }
  }
  return {}
}

set inserted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "katla_tile"} continue
  # odb escapes the brackets of the name, sta does not
  set tile [string map {\\ {}} [$inst getName]]
  set pin [get_pins -quiet "$tile/clk"]
  if {$pin eq ""} { error "tile clock: no timing pin $tile/clk" }
  set slew [get_property $pin slew_max_rise]
  if {$slew <= $slew_limit} {
    puts [format "tile clock: %s clock pin slew %.1f ps, kept" $tile $slew]
    continue
  }
  set iterm [$inst findITerm clk]
  set net [get_nets -of_objects $pin]
  set driver ""
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other direction] eq "output"} { set driver $other }
  }
  if {$driver eq ""} { error "tile clock: no driver on [get_full_name $net]" }
  set loads [lmap other [get_pins -of_objects $net] {
    if {[get_property $other direction] eq "output"} continue
    set other
  }]
  # the routed net's reduced model and wire delays before the edit
  foreach rf {rise fall} {
    foreach mm {min max} {
      set model($rf,$mm) [sta::find_pi_elmore $driver $rf $mm]
      if {[llength $model($rf,$mm)] != 3} { error "tile clock: no reduced model on [get_full_name $driver]" }
      foreach load $loads {
        set elmore($rf,$mm,[get_full_name $load]) [sta::find_elmore $driver $load $rf $mm]
      }
    }
  }
  set arrival [get_property $pin arrival_max_rise]

  lassign [$iterm getAvgXY] ok px py
  if {!$ok} { error "tile clock: no place for [$iterm getName]" }
  set spot [tile_clock_nearest_free $px $py]
  if {$spot eq ""} { error "tile clock: no free row beside $tile/clk" }
  set index [string map {g_tile {} . {} u_tile {} [ {} ] {}} $tile]
  set buffer_name tile_clk_buf_$index
  insert_buffer -load_pins $pin -buffer_cell $master_name -buffer_name $buffer_name -net_name tile_clk_$index \
    -location [list [expr {double([lindex $spot 0]) / $dbu}] [expr {double([lindex $spot 1]) / $dbu}]]
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL"} {
    # insert_buffer may number the name
    foreach candidate [$block getInsts] {
      if {[string match ${buffer_name}* [$candidate getName]]} { set buffer $candidate }
    }
  }
  if {$buffer eq "NULL"} { error "tile clock: the buffer for $tile was not made" }
  set buffer_input [get_pins [$buffer getName]/A]
  foreach rf {rise fall} {
    foreach mm {min max} {
      lassign $model($rf,$mm) c2 rpi c1
      sta::set_pi_model_cmd $driver $rf $mm $c2 $rpi $c1
      foreach load $loads {
        set target [expr {$load eq $pin ? $buffer_input : $load}]
        sta::set_elmore_cmd $driver $target $rf $mm $elmore($rf,$mm,[get_full_name $load])
      }
    }
  }
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts [format "tile clock: %s clock pin slew %.1f ps at %.1f ps; %s at (%.1f, %.1f) now drives it: %.1f ps of slew at %.1f ps" \
    $tile $slew $arrival [$buffer getName] [expr {double([lindex $spot 0]) / $dbu}] [expr {double([lindex $spot 1]) / $dbu}] \
    [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise]]
  incr inserted
}
puts "tile clock: $inserted tile clock pins buffered"
