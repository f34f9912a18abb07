source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density 0.60

source [file join [file dirname [info script]] scan_stitch.tcl]

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 2_place
report_checks -path_delay max -group_path_count 5 > [stage_path 2_place.setup.rpt]
report_checks -path_delay min -group_path_count 5 > [stage_path 2_place.hold.rpt]
report_design_area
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
