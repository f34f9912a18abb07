name,figure,value
batanghari_tau,bench_block_latency_cycles,80
batanghari_tau,bench_event_interval_cycles,24
batanghari_tau,cell_area_um2,10331.7
batanghari_tau,core_area_um2,225362
batanghari_tau,die_area_um2,228256
batanghari_tau,excepted_endpoints,0
batanghari_tau,exceptions,2
batanghari_tau,hold_slack_ns,0.011854
batanghari_tau,period_ns,0.941
batanghari_tau,power_mw,183.239
batanghari_tau,setup_slack_ns,0.083599
batanghari_tau,synth_cells,46080
batanghari_tau,timed_endpoints,71522
batanghari_tau,wire_length_um,676955
batanghari_tau_eco,bench_block_latency_cycles,80
batanghari_tau_eco,bench_event_interval_cycles,24
batanghari_tau_eco,cell_area_um2,10782.9
batanghari_tau_eco,core_area_um2,225362
batanghari_tau_eco,die_area_um2,228256
batanghari_tau_eco,excepted_endpoints,0
batanghari_tau_eco,exceptions,2
batanghari_tau_eco,hold_slack_ns,0.011879
batanghari_tau_eco,period_ns,0.941
batanghari_tau_eco,power_mw,183.898
batanghari_tau_eco,setup_slack_ns,0.066832
batanghari_tau_eco,synth_cells,46090
batanghari_tau_eco,timed_endpoints,71534
batanghari_tau_eco,wire_length_um,722965
tau_tile,bench_event_interval_cycles,24
tau_tile,bench_tile_latency_cycles,57
tau_tile,cell_area_um2,8292.03
tau_tile,core_area_um2,12463.7
tau_tile,die_area_um2,12955.1
tau_tile,excepted_endpoints,0
tau_tile,exceptions,2
tau_tile,hold_slack_ns,0.010869
tau_tile,period_ns,0.941
tau_tile,power_mw,12.9371
tau_tile,setup_slack_ns,0.038498
tau_tile,synth_cells,49985
tau_tile,timed_endpoints,34744
tau_tile,wire_length_um,291789
