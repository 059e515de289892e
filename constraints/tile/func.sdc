# clk
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# Functional operation holds the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
# Test mode is static low outside scan and capture.
set_case_analysis 0 [get_ports test_mode]

# loads
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west edge: stream, control and reset
set west_inputs [get_ports {rst_n in_valid in_data[*] ctl_*}]
set_input_delay {*}$outside -max 625 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 625 [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# east edge: results
set east_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -max 625 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# north and south edges: halo links
set halo_inputs [get_ports {halo_n_rx_* halo_s_rx_*}]
set halo_outputs [get_ports {halo_n_tx_* halo_s_tx_*}]
set_input_delay {*}$outside -max 625 $halo_inputs
set_input_delay {*}$outside -min 0 $halo_inputs
set_output_delay {*}$outside -max 625 $halo_outputs
set_output_delay {*}$outside -min 0 $halo_outputs

# scan
# The chains are timed in shift. Here scan_en is low, so no flop takes what scan_in brings, and
# scan_out is held at 0 by its AND with test_mode, but both keep the data budget. scan_in keeps
# its setup check too, into the lockup latch, so that it stays a synchronous input of clk.
set_input_delay {*}$outside -max 625 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 625 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
