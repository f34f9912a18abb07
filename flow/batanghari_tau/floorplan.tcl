source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc next_track {tracks value} {
  foreach track $tracks {
    if {$track >= $value} { return $track }
  }
  return $value
}

# the router reaches a macro pin only on a track: move the SRAM up and east
# until its pins sit on M4 tracks and under M5 tracks
proc align_pins_to_tracks {inst} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} { break }
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  set dy [expr {[next_track [[$block findTrackGrid $layer] getGridY] $y] - $y}]
  set dx [expr {[next_track [[$block findTrackGrid $above] getGridX] $x] - $x}]
  lassign [$inst getLocation] left bottom
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
}

set tiles [instances_of tau_tile]
set srams [instances_of fakeram_256x128]
set tile_master [$db findMaster tau_tile]
set tile_width [expr {[$tile_master getWidth] / double($unit)}]
set tile_height [expr {[$tile_master getHeight] / double($unit)}]
set sram_master [$db findMaster fakeram_256x128]
set sram_width [expr {[$sram_master getWidth] / double($unit)}]
set sram_height [expr {[$sram_master getHeight] / double($unit)}]

# strip: west column, then one column a region
set west_column 20.0
set channel 10.0
set feeder_gap 6.0
set north_band 8.0
set margin 1.08
set column [expr {$tile_width + $channel}]
set core_width [expr {ceil(($west_column + [llength $tiles] * $column) / 0.054) * 0.054}]
set core_height [expr {ceil(($sram_height + $feeder_gap + $tile_height + $north_band) / 0.27) * 0.27}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: tile %.3f x %.3f um, column %.3f um, channel %.3f um" \
  $tile_width $tile_height $column $channel]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macro origins on a 0.576 um grid, a whole number of M1 to M7 pitches, keep
# the tile's pins on the top's tracks
set tile_y [snap [expr {$margin + $sram_height + $feeder_gap}] 0.576]
set region 0
foreach tile $tiles sram $srams {
  set column_x [expr {$margin + $west_column + $region * $column}]
  set tile_x [snap [expr {$column_x + $channel / 2}] 0.576]
  place_macro -macro_name [$tile getName] -location [list $tile_x $tile_y] -orientation R0 -exact
  # upright at the west end of the column, pins facing its own logic: laid
  # flat, its M4 pins sit across the M4 tracks inside its own M4 obstruction,
  # and the router found no access point for most of them
  place_macro -macro_name [$sram getName] -location [list $tile_x $margin] -orientation MY -exact
  align_pins_to_tracks $sram
  $tile setPlacementStatus FIRM
  $sram setPlacementStatus FIRM
  incr region
}

# scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# taps
tapcell -distance 24 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

source [file join [file dirname [info script]] pdn.tcl]

# Pins stand where releases 1.1 and 1.2 have them, from a table written
# from release 1.2's final layout, so that the block's pins do not move
# between releases.
set table [open [file join [file dirname [info script]] pins.txt]]
set placed {}
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lassign $line name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
  dict set placed $name 1
}
close $table
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $placed [$bterm getName]]} { error "floorplan: no place for pin [$bterm getName] in pins.txt" }
}

report_stage 1_floorplan
save_stage 1_floorplan
