source [file join $::env(FLOW_DIR) batanghari_tau setup.tcl]
source [file join $::env(FLOW_DIR) batanghari_tau report.tcl]
source [file join [file dirname [info script]] edit.tcl]

# release 1.1's final database and the flow's extraction of it
read_db $::env(START_DB)
read_sdc $::env(SDC)
foreach corner [flow_corners] {
  read_spef -corner $corner $::env(START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# every cell and net of release 1.1, with its place
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set start_nets [lmap net [$block getNets] {$net getName}]
set dead_before [dead_cells]

# the fillers take every free site, so they come out first
remove_fillers
global_route -start_incremental

# cones of the changed registers and ports, from the patched netlist
source $::env(CONES)
set created [create_cones $eco_cells $eco_registers]
connect_endpoints $eco_changed

# clocks, scan enables and the chain places of the new registers
source $::env(ECO_SETTINGS)
anchor_cells $created $anchors
place_new_cells $created
tap_clock_gate $gate_pattern $gate_master $port_pattern
chain_neighbours $chain_inserts
connect_new_clocks $eco_registers
center_leaf_buffers
set created [concat $created $::leaf_buffers]
connect_scan_enables $created
insert_in_chains $chain_inserts

# release 1.1's cells that now drive nothing, hold buffers among them
set created_names [lmap inst $created {$inst getName}]
set removed [sweep_dead_cells $dead_before]
set created [lmap name $created_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue else {set inst}
}]
set removed [lmap name $removed {if {[dict exists $start_cells $name]} {set name} else continue}]
write_list [stage_path change.removed.txt] $removed
write_list [stage_path change.added.txt] [lmap inst $created {$inst getName}]
puts "change: [llength $created] cells added, [llength $removed] of release 1.1 removed,\
 [expr {[llength $created_names] - [llength $created]}] copied cells unused"

# new cells go into free sites next to their pins; old ones stay locked
# through the repairs too, whose own legalizing moved neighbours otherwise
lock_start_cells $start_cells
detailed_placement

# repair on new nets only: old cells and nets are left alone
protect_old_design $start_cells $start_nets
global_route -end_incremental
estimate_parasitics -global_routing
# Only nets that break a slew, load or fanout limit are repaired: on the
# others the repair's own rules for wires over the tiles and for nets near
# their limits put in about 600 buffers that no limit asks for.
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path change.violators.rpt]
set spared [spare_limit_keepers [stage_path change.violators.rpt] $start_nets]
repair_design
foreach net $spared { $net setDoNotTouch 0 }
global_route -start_incremental
repair_timing -setup_margin 20 -hold_margin 10
detailed_placement
global_route -end_incremental
unlock_start_cells $start_cells

set changes [start_changes $start_cells]
write_list [stage_path change.kept.txt] [lmap name [dict keys $start_cells] {
  if {[$block findInst $name] ne "NULL"} {set name} else continue
}]
foreach kind {moved resized} {
  write_list [stage_path change.$kind.txt] [dict get $changes $kind]
  puts "change: [llength [dict get $changes $kind]] cells of release 1.1 $kind"
}

filler_placement $fill_cells
global_connect
detailed_route -output_drc [stage_path 6_change.drc.rpt] -droute_end_iter 30
check_antennas -report_file [stage_path 6_change.antenna.rpt]
global_connect
check_placement -verbose

save_stage 6_change

read_extracted 6_change
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage 6_change
report_corners 6_change
report_clock_figures 6_change
report_checks -path_delay max -group_path_count 5 > [stage_path 6_change.setup.rpt]
report_checks -path_delay min -group_path_count 5 > [stage_path 6_change.hold.rpt]
