source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density 0.60

# The global placer leaves a flop that drives a tile pin midway along a long
# lane, but the tile's budget gives the wire to the pin only half the period.
# Each such flop, with the inverters and buffers behind it, goes next to its
# pin, outside the macro's halo, and the long wire is left before the flop.
proc tile_pin_spot {tile iterm gap} {
  lassign [$iterm getAvgXY] found x y
  set box [$tile getBBox]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

proc pull_to_pin {iterm location} {
  set moved 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { break }
    place_near $inst $location
    incr moved
    if {[$master isSequential]} { break }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs $other }
    }
    if {[llength $inputs] != 1} { break }
    set net [[lindex $inputs 0] getNet]
  }
  return $moved
}

set gap [expr {4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set moved 0
foreach tile [instances_of tau_tile] {
  foreach iterm [$tile getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $name eq "clk" || [string match scan_* $name]} { continue }
    incr moved [pull_to_pin $iterm [tile_pin_spot $tile $iterm $gap]]
  }
}
puts "place: $moved cells moved next to tile pins"

source [file join [file dirname [info script]] scan_stitch.tcl]

# the stitch adds port buffers and latches, which need their supplies
global_connect

estimate_parasitics -placement
repair_design
detailed_placement

# setup repair sizes the repeaters of the lanes and status wires across the
# strip, which repair_design only spaces for slew
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 2_place
report_checks -path_delay max -group_path_count 5 > [stage_path 2_place.setup.rpt]
report_checks -path_delay min -group_path_count 5 > [stage_path 2_place.hold.rpt]
report_design_area
global_connect
save_stage 2_place

# SRAM nets: pin access, then a trial global route of the placed strip
set sram_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend sram_nets $net }
  }
}
pin_access
global_route -allow_congestion -verbose -congestion_report_file [stage_path 2_place.congestion.rpt]
set unrouted 0
foreach net $sram_nets {
  if {[llength [$net getGuides]] == 0} { incr unrouted }
}
set file [open [stage_path 2_place.summary] a]
puts $file [format "sram_nets      %d" [llength $sram_nets]]
puts $file [format "sram_unrouted  %d" $unrouted]
close $file
