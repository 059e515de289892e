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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# scan and test
# The flow has no case analysis, so that the chains are timed and get hold repair. scan_en and
# test_mode take the data budget here, and scan_in and scan_out only a hold bound, because
# their setup is judged in shift at 10 ns.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 625 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
