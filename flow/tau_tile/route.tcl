source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

load_stage 3_clock $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route and repair on its wires
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file [stage_path 4_route.congestion.rpt] -verbose
estimate_parasitics -global_routing
repair_timing -setup_margin 20 -hold_margin 10
detailed_placement
global_route -verbose

# detailed route and fill
detailed_route -output_drc [stage_path 4_route.drc.rpt]
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# saved ahead of extraction, which drops the router's patches
save_stage 4_route

read_extracted 4_route
report_stage 4_route
report_corners 4_route
report_group_slack claim_arbiter {u_*claim_arbiter*} [stage_path 4_route.summary]
report_checks -path_delay max -group_path_count 5 > [stage_path 4_route.setup.rpt]
report_checks -path_delay min -group_path_count 5 > [stage_path 4_route.hold.rpt]
