source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

load_stage 2_place $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tree from the south-middle clk pin, in SLVT buffers. The tile's own
# insertion delay adds to the top's, and with RVT buffers it was 269 ps
# at SS.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -max_skew 25

# constraints again with the tree built, so that port delays count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# 20 ps setup and 10 ps hold are kept for flat timing with the top
estimate_parasitics -placement
repair_timing -setup_margin 20 -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_clock
report_corners 3_clock
report_group_slack claim_arbiter {u_*claim_arbiter*} [stage_path 3_clock.summary]
report_clock_skew > [stage_path 3_clock.skew.rpt]
report_checks -path_delay max -group_path_count 5 > [stage_path 3_clock.setup.rpt]
report_checks -path_delay min -group_path_count 5 > [stage_path 3_clock.hold.rpt]
save_stage 3_clock
