# Stronger drivers for the routed nets over the slew limit, sourced by the fourth ECO stage
# (eco4) before its repairs.
#
# The same sixteen pins stayed over the slew limit at SS through two ECO stages (eco2, eco3):
# long routed nets driven by a BUFx2, a BUFx3 or an INVx2 to INVx4, most of them wire buffers
# that an earlier stage's design repair had made (u_cfg/wire12749 drives 40 fF over 84 um,
# wire13517 30 fF over 109 um). Design repair read them, buffered them again, and read its new
# nets without wires, so it took them for mended, and the routed result kept the slew.
# Here each buffer or inverter that drives a pin over SLEW_UPSIZE_PS (280 ps, against the
# limit of 320) at the slow corner takes the next larger cell of its kind and threshold voltage
# until its loads are under that figure: a cell swap keeps the routed net's parasitics, so each
# step is read as it will be.

set target [expr {[info exists ::env(SLEW_UPSIZE_PS)] ? $::env(SLEW_UPSIZE_PS) : 280}]
set ladders {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

proc slew_upsize_worst {driver} {
  set net [get_nets -of_objects $driver]
  set worst [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
  }
  return $worst
}

# the pins over the target, from the slew report
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set report [sta::redirect_string_end]
set drivers {}
set over 0
set limit_seen 0
foreach line [split $report \n] {
  if {[regexp {^\s*Pin\s+Limit\s+Slew\s+Slack} $line]} { set limit_seen 1 }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} continue
  incr over
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "slew upsize: pin $name of the slew report not found" }
  if {[get_property $pin direction] ne "output"} {
    set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$pin eq ""} continue
  }
  dict set drivers [get_full_name $pin] $pin
}
if {$over && !$limit_seen} { error "slew upsize: slew report not understood" }
# SLEW_UPSIZE_PINS: pins that sign-off read over the limit and this session may read just under it
if {[info exists ::env(SLEW_UPSIZE_PINS)]} {
  foreach name $::env(SLEW_UPSIZE_PINS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "slew upsize: pin $name not found" }
    if {[get_property $pin direction] ne "output"} {
      set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    }
    dict set drivers [get_full_name $pin] $pin
  }
}
# pins under the limit but over the target: the driver's loads are read again below
puts "slew upsize: $over pins over the limit at the slow corner, [dict size $drivers] drivers"

set upsized 0
dict for {name driver} $drivers {
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![regexp {^(BUF|INV)(x[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind size vt]} {
    # With SLEW_UPSIZE_VT=1, another cell (a complex gate or a delay cell) takes its SLVT
    # flavor, which drives harder on the same footprint and keeps the routed net.
    if {[info exists ::env(SLEW_UPSIZE_VT)] && $::env(SLEW_UPSIZE_VT) == 1 && [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
      set before [slew_upsize_worst $driver]
      replace_cell $cell $faster
      puts [format "slew upsize: %s %s to %s, worst slew on its net %.1f to %.1f ps" [get_full_name $cell] $master $faster \
        $before [slew_upsize_worst $driver]]
      incr upsized
      continue
    }
    puts "slew upsize: $name is a $master, left to design repair"
    continue
  }
  set ladder [dict get $ladders $kind]
  set at [lsearch $ladder $kind$size]
  set before [slew_upsize_worst $driver]
  set now $master
  foreach step [lrange $ladder [expr {$at + 1}] end] {
    if {[slew_upsize_worst $driver] <= $target} break
    set candidate ${step}_$vt
    if {[llength [get_lib_cells -quiet */$candidate]] == 0} continue
    replace_cell $cell $candidate
    set now $candidate
  }
  puts [format "slew upsize: %s %s to %s, worst slew on its net %.1f to %.1f ps" [get_full_name $cell] $master $now \
    $before [slew_upsize_worst $driver]]
  if {$now ne $master} { incr upsized }
}
puts "slew upsize: $upsized drivers upsized"
