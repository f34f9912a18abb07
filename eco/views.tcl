source [file join $::env(FLOW_DIR) batanghari_tau setup.tcl]

# input driving cells are left out of the view, as in release 1.1's
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
load_stage 7_repair $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_from_sdc set_driving_cell

set_propagated_clock [all_clocks]
read_spef [stage_path 7_repair.spef]

set corner [lindex [flow_corners] 0]
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
  [stage_path ${design}_$corner.lib]
