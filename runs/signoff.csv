name,figure,value
tile,bench_tile_latency_cycles,15
tile,cell_area_um2,4000.43
tile,core_area_um2,6429.88
tile,die_area_um2,6785.87
tile,excepted_endpoints,0
tile,exceptions,7
tile,hold_slack_ns,0.003377
tile,period_ns,1.25
tile,power_mw,9.78753
tile,setup_slack_ns,0
tile,synth_cells,26146
tile,timed_endpoints,33248
tile,wire_length_um,115992
