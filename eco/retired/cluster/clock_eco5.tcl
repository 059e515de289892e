# Threshold voltage of clock buffers, sourced by the fifth ECO stage (eco5) before its repairs.
#
# The configuration unit's port registers hang below clkbuf_3_1_0_clk_regs, whose branches run
# 150 to 190 um of M4 and M5 wire to the unit's corner. At SS they were clocked 532 to 575 ps
# against a mean of 514 ps over the cluster's port registers (eco4, sign-off's parasitics), and
# resizing buffers there made them later (cluster-route-7). An SLVT buffer has the same
# footprint and pins as its LVT twin, so the swap keeps every wire (ECO_KEEP_VT_SWAPS) and the
# repairs read the routed parasitics with the new delays.
# Leaf buffers whose port registers come earliest take RVT, which narrows the spread from the
# other side.

set faster [expr {[info exists ::env(CLOCK_ECO5_FASTER)] ? $::env(CLOCK_ECO5_FASTER) : \
  "clkbuf_3_1_0_clk_regs clkbuf_leaf_221_clk_regs"}]
set early_ps [expr {[info exists ::env(CLOCK_ECO5_EARLY_PS)] ? $::env(CLOCK_ECO5_EARLY_PS) : 22}]

proc clock_eco5_loads {inst} {
  set output [lindex [get_pins -of_objects [get_cells $inst] -filter "direction == output"] 0]
  return [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
}
proc clock_eco5_tree {inst} {
  set buffers [list $inst]
  foreach load [clock_eco5_loads $inst] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|INV)} [get_property $cell ref_name]] && ![get_property $load is_register_clock]} {
      lappend buffers {*}[clock_eco5_tree [get_full_name $cell]]
    }
  }
  return $buffers
}
proc clock_eco5_swap {inst vt} {
  set cell [get_cells $inst]
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" swapped] || $swapped eq $master} { return 0 }
  replace_cell $cell $swapped
  return 1
}

# port registers of clk
# Scan ports are left out: their registers are timed in shift mode, against a wider limit.
set sources {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk tck rst_n trst_n scan_en test_mode} || [string match tap_* $name] || [string match scan_* $name]} continue
  lappend sources $port
}
set sinks {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[string match tap_* $name] || [string match scan_* $name]} continue
  lappend sinks $port
}
set ends {}
foreach path [find_timing_paths -from $sources -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend ends [get_property $path endpoint]
}
foreach path [find_timing_paths -to $sinks -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend ends [get_property $path startpoint]
}
set port_clock_pins [dict create]
foreach pin $ends {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} { dict set port_clock_pins [get_full_name $candidate] $candidate }
  }
}
proc clock_eco5_spread {pins label} {
  set arrivals [lmap pin [dict values $pins] { get_property $pin arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock eco5: %s, %d port registers at %.1f to %.1f ps, mean %.1f ps" $label [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  return $mean
}
clock_eco5_spread $port_clock_pins "before"

# SLVT below the late branches
set swapped 0
foreach root $faster {
  if {[get_cells -quiet $root] eq ""} { error "clock eco5: no instance $root" }
  foreach buffer [lsort -unique [clock_eco5_tree $root]] { incr swapped [clock_eco5_swap $buffer SL] }
}
set mean [clock_eco5_spread $port_clock_pins "after $swapped buffers to SLVT"]

# RVT on the earliest leaves
set leaves [dict create]
dict for {name pin} $port_clock_pins {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set leaf [get_full_name [get_cells -of_objects $driver]]
  set arrival [get_property $pin arrival_max_rise]
  if {![dict exists $leaves $leaf] || $arrival < [dict get $leaves $leaf]} { dict set leaves $leaf $arrival }
}
set slowed 0
dict for {leaf arrival} $leaves {
  if {$arrival < $mean - $early_ps} { incr slowed [clock_eco5_swap $leaf R] }
}
clock_eco5_spread $port_clock_pins "after $slowed leaf buffers to RVT"
