source [file join [file dirname [info script]] setup.tcl]

load_stage 4_route $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# repair on extracted wires, then route what moved
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
global_route -start_incremental
repair_timing -setup_margin 20 -hold_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc [stage_path 5_eco.drc.rpt]
global_connect

save_stage 5_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 5_eco
report_group_slack claim_arbiter {u_*claim_arbiter*} [stage_path 5_eco.summary]
