source [file join $::env(FLOW_DIR) batanghari_tau setup.tcl]
source [file join $::env(FLOW_DIR) batanghari_tau report.tcl]
source [file join [file dirname [info script]] edit.tcl]
source $::env(ECO_SETTINGS)

# the changed database and the flow's extraction of it
load_stage 6_change $::env(SDC)
foreach corner [flow_corners] {
  read_spef -corner $corner [stage_path 6_change.spef]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# The counter's gate is tapped again on the extracted wires: the branch
# below it, taken as measured, is added to each nearby tree net's arrival.
retap_clock_gate $gate_pattern

# release 1.1's cells stay locked and untouched, as in the change
remove_fillers
global_route -start_incremental
set release_cells [read_list $::env(START_CELLS)]
lock_cells $release_cells
protect_cells $release_cells
repair_timing -setup_margin 45 -hold_margin 10
detailed_placement
global_route -end_incremental
unlock_cells $release_cells $start_cells

set changes [start_changes $start_cells]
foreach kind {moved resized removed} {
  puts "repair: [llength [dict get $changes $kind]] cells $kind"
}

filler_placement $fill_cells
global_connect
detailed_route -output_drc [stage_path 7_repair.drc.rpt] -droute_end_iter 30
check_antennas -report_file [stage_path 7_repair.antenna.rpt]
global_connect
check_placement -verbose

save_stage 7_repair

read_extracted 7_repair
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage 7_repair
report_corners 7_repair
report_clock_figures 7_repair
report_checks -path_delay max -group_path_count 5 > [stage_path 7_repair.setup.rpt]
report_checks -path_delay min -group_path_count 5 > [stage_path 7_repair.hold.rpt]
