# Stronger drivers for long clock wires, sourced by the fourth ECO stage (eco4) before its
# repairs. CLOCK_ECO4_UPSIZE names the tree buffers (clkbuf_6_10_0_clk_regs unless set), which
# become CLOCK_ECO4_MASTER (BUFx24_ASAP7_75t_L).
#
# clkbuf_6_10_0_clk_regs, a BUFx12, drives wire9807 over 188 um of mostly M4 and M5 wire, and
# wire9807 drives the leaves of the configuration unit's port registers, the latest of the
# register tree once the second clock ECO was undone (cluster-route-7). A stronger driver
# takes off the part of the wire's delay that its own resistance makes, and the slew at
# wire9807. A cell swap keeps the pin names, so the repairs read the routed wires' model with
# the new driver, as they will be.

set names [expr {[info exists ::env(CLOCK_ECO4_UPSIZE)] ? $::env(CLOCK_ECO4_UPSIZE) : "clkbuf_6_10_0_clk_regs"}]
set master [expr {[info exists ::env(CLOCK_ECO4_MASTER)] ? $::env(CLOCK_ECO4_MASTER) : "BUFx24_ASAP7_75t_L"}]
foreach name $names {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} { error "clock eco4: no instance $name" }
  set before [get_property [get_lib_cells -of_objects $cell] name]
  set pin [get_pins $name/Y]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set old [lmap load $loads { get_property $load arrival_max_rise }]
  replace_cell $cell $master
  set new [lmap load $loads { get_property $load arrival_max_rise }]
  puts [format "clock eco4: %s from %s to %s; its loads' clock %.1f to %.1f ps at the slow corner (latest)" \
    $name $before $master [tcl::mathfunc::max {*}$old] [tcl::mathfunc::max {*}$new]]
}
