set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl

set platform $::env(PLATFORM_DIR)
set design batanghari_tau
set tile_dir $::env(TILE_DIR)
set_thread_count 4

# libraries, with the tile's own view at each corner
define_corners {*}[flow_corners]
foreach corner [flow_corners] {
  read_cell_libraries $platform $corner
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $tile_dir/tau_tile_$corner.lib
}
read_cell_lefs $platform
read_lef $platform/lef/fakeram_256x128.lef
read_lef $tile_dir/tau_tile.lef
source $platform/liberty_suppressions.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*DC*}

# fill, wide decap cells first
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# layers, M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7

# parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# the platform leaves M8 and M9 without resistance, which stops the drop
# analysis, so they get the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
