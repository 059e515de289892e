name,figure,value
cluster,bench_updates_per_cycle,6.1502
cluster,cell_area_um2,4553.03
cluster,core_area_um2,107613
cluster,die_area_um2,109162
cluster,excepted_endpoints,2808
cluster,exceptions,63
cluster,hold_slack_ns,0.004826
cluster,max_delays_ns,56.25
cluster,period_ns,1.25
cluster,power_mw,190.454
cluster,setup_slack_ns,0.081648
cluster,synth_cells,25064
cluster,timed_endpoints,55143
cluster,wire_length_um,551363
tile,bench_tile_latency_cycles,15
tile,cell_area_um2,4078.27
tile,core_area_um2,6429.88
tile,die_area_um2,6785.87
tile,excepted_endpoints,0
tile,exceptions,5
tile,hold_slack_ns,0.008758
tile,period_ns,1.25
tile,power_mw,9.78746
tile,setup_slack_ns,0
tile,synth_cells,26146
tile,timed_endpoints,33260
tile,wire_length_um,115089
