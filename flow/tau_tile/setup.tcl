set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl

set platform $::env(PLATFORM_DIR)
set design tau_tile
set_thread_count 4

# libraries
define_corners {*}[flow_corners]
foreach corner [flow_corners] {
  read_cell_libraries $platform $corner
}
read_cell_lefs $platform
source $platform/liberty_suppressions.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*DC*}

# layers
set signal_layers M2-M6
set clock_layers M4-M6

# parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
