source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# outline from the synthesized cell area
set utilization 0.58
set margin 1.08
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_area [expr {$cell_area / $utilization}]

# the width makes the top a 5.7:1 strip: across, eight tiles with 10 um
# channels and a 20 um west column; up, the 84 um SRAM band, a 6 um gap, the
# tile and an 8 um north band
set strip_aspect 5.7
set linear [expr {100.0 + 16 * $margin - $strip_aspect * (98.0 + 2 * $margin)}]
set core_width [expr {(-$linear + sqrt($linear ** 2 + 32 * $strip_aspect * $core_area)) / 16}]
set core_width [expr {ceil($core_width / 1.728) * 1.728}]
set core_height [expr {ceil($core_area / $core_width / 0.27) * 0.27}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# taps
tapcell -distance 24 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

source [file join [file dirname [info script]] pdn.tcl]

# pins
set clock_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 1.2}] 0] -force_to_die_boundary

# scan_in[k] and scan_out[k] sit at the height of chain k's band
set chains 16
for {set k 0} {$k < $chains} {incr k} {
  set y [expr {$margin + ($k + 0.5) * $core_height / $chains}]
  place_pin -pin_name "scan_in\[$k\]" -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$k\]" -layer M4 -location [list $die_width $y] -force_to_die_boundary
}

set_io_pin_constraint -region bottom:* -pin_names [port_names {cand_*}]
set_io_pin_constraint -region top:* -pin_names [concat [port_names {tau_*}] [port_names {cfg_*}]]
set_io_pin_constraint -region left:* -pin_names [port_names scan_en]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

report_stage 1_floorplan
save_stage 1_floorplan
