source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

load_stage 4_route $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair on the wires that the route stage extracted. The constraints are
# read again once those are in, because the port delays count from the
# register nearest the mean clock arrival, and that register picked on
# unextracted wires left the region inputs 5 ps short at sign-off.
foreach corner [flow_corners] {
  read_spef -corner $corner [stage_path 4_route.spef]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the fillers take every free site, so they come out while hold buffers go in
remove_fillers
global_route -start_incremental

# inputs that reach logic with no buffer between, as some AXI ports do, get
# a buffer next to their pin
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} { continue }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($unit) + 2.0}] [expr {$y / double($unit)}]] \
    -buffer_name port_buffer -net_name port_buffer
  incr buffered
}
puts "eco: $buffered input ports buffered"
# sign-off's extraction read the region inputs 9 ps slower than this one
repair_timing -setup_margin 20 -hold_margin 10
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc [stage_path 5_eco.drc.rpt] -droute_end_iter 30
check_antennas -report_file [stage_path 5_eco.antenna.rpt]
global_connect
check_placement -verbose

save_stage 5_eco

read_extracted 5_eco
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage 5_eco
report_corners 5_eco
report_clock_figures 5_eco
report_checks -path_delay max -group_path_count 5 > [stage_path 5_eco.setup.rpt]
report_checks -path_delay min -group_path_count 5 > [stage_path 5_eco.hold.rpt]
