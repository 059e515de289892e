# clk
create_clock -name clk -period 1250 [get_ports clk]

# tck
create_clock -name tck -period 50000 [get_ports tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# loads
set_load 5 [all_outputs]
set_load 10 [get_ports {tap_tdo tap_tdo_en scan_out[*]}]

# No case analysis and no exception, so that one view holds the arcs of every mode and the
# chip's own case analysis picks among them.
