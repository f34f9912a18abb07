source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

load_stage 3_clock $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route and repair on its wires
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file [stage_path 4_route.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage 4_route_global
report_corners 4_route_global
repair_timing -setup_margin 10 -hold_margin 10
detailed_placement
global_route -verbose
estimate_parasitics -global_routing
report_stage 4_route_repaired
report_corners 4_route_repaired

# Detailed routing starts only from global routes that are close to timing:
# a miss of over 5% of the period is closed before routing, not after.
set worst 0.0
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set worst [expr {min($worst, [get_property $end slack])}]
}
puts "route: worst setup slack at global route $worst ps"
if {$worst < -0.05 * [get_property [lindex [get_clocks clk] 0] period]} {
  error "route: setup misses by $worst ps at global route"
}

# the kit's LEF has no antenna rules, so the check is expected to be clean
# and the diodes that repair would need are not in the library either
check_antennas -report_file [stage_path 4_route.antenna.rpt]

# Fill goes in before detailed routing, so that the router sees the decap
# cells' M1. Wide decap cells first keep the top's fill to about a tenth of
# the instances that the narrow fillers alone take.
filler_placement $fill_cells
global_connect
detailed_route -output_drc [stage_path 4_route.drc.rpt] -droute_end_iter 30
check_antennas -report_file [stage_path 4_route.antenna.rpt]
global_connect
check_placement -verbose

# saved ahead of extraction, which drops the router's patches
save_stage 4_route

read_extracted 4_route
report_stage 4_route
report_corners 4_route
report_clock_figures 4_route
report_checks -path_delay max -group_path_count 5 > [stage_path 4_route.setup.rpt]
report_checks -path_delay min -group_path_count 5 > [stage_path 4_route.hold.rpt]
