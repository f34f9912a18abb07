name,figure,value
tau_tile,bench_event_interval_cycles,24
tau_tile,bench_tile_latency_cycles,57
tau_tile,cell_area_um2,8361.72
tau_tile,core_area_um2,12463.7
tau_tile,die_area_um2,12955.1
tau_tile,excepted_endpoints,0
tau_tile,exceptions,2
tau_tile,hold_slack_ns,0.010647
tau_tile,period_ns,0.941
tau_tile,power_mw,13.0799
tau_tile,setup_slack_ns,0.043203
tau_tile,synth_cells,49985
tau_tile,timed_endpoints,34744
tau_tile,wire_length_um,294675
