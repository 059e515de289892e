source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
# Hold margin at the tiles' inputs, for the flow's repair only. A tile's Liberty view gives each
# input a fixed hold time, which this SDC's derates do not reach; in flat timing the tile's own
# clock and input paths take them, 5% of its 129 ps of insertion at FF and of the input's early
# path, about 10 ps. This pin uncertainty replaces the clock's 10 ps at the tiles' clock pins,
# on paths that they capture. It was 40 ps while a slow edge reached the tiles' pins, which the
# views, built for a sharp edge, read about 60 ps early (cluster-route-7); the spine now drives
# every pin with under 20 ps of slew.
set_clock_uncertainty -hold 20 [get_pins {g_tile[*].u_tile/clk}]

# tck
create_clock -name tck -period 50000 [get_ports tck]
set_clock_uncertainty -setup 38 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its delays take 10% both ways
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan_en, test mode and BIST are left free, so that repair sees the shift
# and BIST paths too; sign-off holds them per mode

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {tap_tdo tap_tdo_en scan_out[*]}]

# fabric streams
set clk_outside [at_mean_arrival clk]
set fabric_inputs [get_ports {fab_rx_valid fab_rx_data[*] fab_tx_ready}]
set fabric_outputs [get_ports {fab_rx_ready fab_tx_valid fab_tx_data[*]}]
set_input_delay {*}$clk_outside -max 500 $fabric_inputs
set_input_delay {*}$clk_outside -min 0 $fabric_inputs
set_output_delay {*}$clk_outside -max 500 $fabric_outputs
set_output_delay {*}$clk_outside -min 0 $fabric_outputs

# halo links
set halo_inputs [get_ports {halo_n_rx_* halo_s_rx_*}]
set halo_outputs [get_ports {halo_n_tx_* halo_s_tx_*}]
set_input_delay {*}$clk_outside -max 625 $halo_inputs
set_input_delay {*}$clk_outside -min 0 $halo_inputs
set_output_delay {*}$clk_outside -max 625 $halo_outputs
set_output_delay {*}$clk_outside -min 0 $halo_outputs

# scan ports
# scan_in and scan_out keep 45%, taken of this period, which is tighter than
# shift needs; scan_en, which shift gives 5.5 ns, only has to arrive within
# this period, so the flow does not rebuild its tree for a budget it never has
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_outside -max 563 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 563 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs
set_input_delay {*}$clk_outside -max 0 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
# The tiles gate scan_out with the static test_mode (their ECO stage), so scan_en has no path
# through a tile to the next one; the eight-period multicycle that the flow gave that path in
# cluster-route-5 had no proof and is gone.
# test_mode leaves the synchronizer for the tiles, and through each tile's gate reaches the next
# tile's scan input, a falling-edge capture in the tile's view (-331.0 ps in one half period on
# the global router's estimate). The path is false: u_test_mode_sync/q changes only when the TAP
# writes the test-mode register, every sign-off mode holds it at one value (0 in func, 1 in shift,
# capture and bist, by case analysis), and a change of mode is no shift or capture cycle. The flow
# leaves test_mode free only so that repair sees the paths of both values.
set_false_path -from [get_pins {u_test_mode_sync/q*/CLK}] -through [get_pins {g_tile[*].u_tile/scan_out[*]}]

# test access port
set tck_outside [at_mean_arrival tck]
set tap_inputs [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports {tap_tdo tap_tdo_en}]
set_input_delay {*}$tck_outside -max 20000 $tap_inputs
set_input_delay {*}$tck_outside -min 0 $tap_inputs
set_output_delay {*}$tck_outside -max 20000 $tap_outputs
set_output_delay {*}$tck_outside -min 0 $tap_outputs

# resets
# rst_n is asynchronous and enters through the reset synchronizer; one functional clk
# period keeps its assertion within a cycle of every register it clears
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# trst_n is asynchronous to both clocks; a tenth of the tck period bounds its
# assertion at the TAP and at the synchronizers it clears
set_max_delay 5000 -ignore_clock_latency -from [get_ports trst_n]
# trst_n has no clock, so it has no hold check
set_false_path -hold -from [get_ports trst_n]

# crossings between tck and clk
# MBIST start is a level held by the instruction register and synchronized in
# clk; one functional clk period bounds its arrival at the first stage
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_pins u_mbist_start_sync/first*/D]
# MBIST start is sampled by a synchronizer, so hold does not apply
set_false_path -hold -from [get_clocks tck] -to [get_pins u_mbist_start_sync/first*/D]
# test mode is a static level synchronized in clk; one functional clk period bounds it
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_pins u_test_mode_sync/first*/D]
# test mode is sampled by a synchronizer, so hold does not apply
set_false_path -hold -from [get_clocks tck] -to [get_pins u_test_mode_sync/first*/D]
# MBIST done is a level synchronized in tck; one functional clk period bounds it
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_mbist_done_sync/first*/D]
# MBIST done is sampled by a synchronizer, so hold does not apply
set_false_path -hold -from [get_clocks clk] -to [get_pins u_mbist_done_sync/first*/D]
# MBIST results are held from before done rises and are copied on the falling tck
# edge after done leaves its synchronizer, at least one and a half tck periods after
# done rises; one tck period bounds the path
set_max_delay 50000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_tap/status_q*/D]
# a copy is kept only when the synchronized done stays high for two more falling
# edges, which proves it was taken while the results were held, so hold does not apply
set_false_path -hold -from [get_clocks clk] -to [get_pins u_tap/status_q*/D]
