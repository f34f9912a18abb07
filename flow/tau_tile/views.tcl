source [file join [file dirname [info script]] setup.tcl]

set stage $::env(ABSTRACT_STAGE)
set has_tree [expr {$stage ne "2_place"}]
set routed [expr {$stage in {4_route 5_eco}}]
if {$has_tree} {
  set ::clock_tree_built 1
}

# set_driving_cell is dropped while the constraints are read, or the clock
# port's driving cell is counted into every arc of the view
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
load_stage $stage $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_from_sdc set_driving_cell

if {$has_tree} {
  set_propagated_clock [all_clocks]
}
# a routed stage leaves its extraction as a SPEF
if {$routed} {
  read_spef [stage_path $stage.spef]
} else {
  estimate_parasitics -placement
}

set corner [lindex [flow_corners] 0]
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
  [stage_path ${design}_$corner.lib]
