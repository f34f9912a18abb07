source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set density [expr {min(0.85, [design_utilization] / 100.0 + 0.10)}]
global_placement -timing_driven -density $density

source [file join [file dirname [info script]] scan_stitch.tcl]

# the stitch adds port buffers and latches, which need their supplies
global_connect

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 2_place
report_group_slack claim_arbiter {u_*claim_arbiter*} [stage_path 2_place.summary]
report_checks -path_delay max -group_path_count 5 > [stage_path 2_place.setup.rpt]
report_checks -path_delay min -group_path_count 5 > [stage_path 2_place.hold.rpt]
report_design_area
global_connect
save_stage 2_place
