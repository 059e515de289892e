# clk
create_clock -name clk -period 1250 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# loads
set_load 5 [all_outputs]

# No case analysis and no exception, so that one view holds the arcs of func, shift and capture
# and the cluster's own case analysis picks among them.
