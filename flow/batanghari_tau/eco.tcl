source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

load_stage 4_route $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair on the wires that the route stage extracted, with the cut layers'
# resistance that sign-off's extraction gives them: without it, the clock
# reached some registers earlier than at sign-off, and paths that this
# stage left 10 ps of hold slack kept 1 ps there. The constraints are read
# again once those are in, because the port delays count from the register
# nearest the mean clock arrival, and that register picked on unextracted
# wires left the region inputs 5 ps short at sign-off.
foreach corner [flow_corners] {
  read_spef -corner $corner [stage_path 4_route.rcx.spef]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The tiles' own tree gives every clk pin the same buffers and wire, but
# routed, its branches differ by 11 to 18 ps at SS. Its buffers below the
# root take the sizes that a timer session chose on OpenROAD's extraction
# with the kit's via resistances, as sign-off extracts, since pins that
# this tool's own extraction balanced to 3.3 ps spread over 16.1 ps there.
set block [ord::get_db_block]
set sizes [open [stage_path 4_route.tile_sizes.txt]]
set tile_tree {}
foreach line [split [string trim [read $sizes]] \n] {
  lassign $line name master
  if {[$block findInst $name] eq "NULL"} { error "eco: no tile clock buffer $name" }
  unset_dont_touch [get_cells $name]
  replace_cell $name $master
  lappend tile_tree $name
}
close $sizes
if {[llength $tile_tree] == 0} { error "eco: no tile clock sizes" }
set_dont_touch [get_cells $tile_tree]
puts "eco: [llength $tile_tree] tile clock buffers sized"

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

# An output whose net also feeds logic inside gets a buffer of its own next
# to its pin. The timing views time the inner paths with every output at
# the largest load of their tables, and through s_axi_awready that cost
# the AXI inputs 6.7 ps of setup at SS that the layout does not have. So
# does an output that a logic gate drives, which sign-off requires; with
# release 1.2's pins five bits of s_axi_rdata came out of their
# multiplexer with no buffer.
set core [$block getCoreArea]
set inset [expr {2 * $unit}]
set output_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} { continue }
  set shared 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set shared 1 }
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|DFF|SDF|DLL|DHL)} $driver]} { set shared 1 }
    }
  }
  if {!$shared} { continue }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  lappend output_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R \
    -load_pins [get_ports [$bterm getName]] \
    -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
    -buffer_name output_buffer -net_name output_buffer]
}
if {[llength $output_buffers] > 0} {
  set_dont_touch $output_buffers
}
puts "eco: [llength $output_buffers] output ports buffered"

# The clock stage trims axi_clk against the register block on placement
# estimates. Once routed, the tree came out up to 89 ps faster than the
# global routes foretold and the axi_clk line less so, which left axi_clk
# 54 to 66 ps late at SS. Delay cells come off the line here, on the
# extracted wires, as many as bring the offsets at both corners nearest 0.
set axi_pins [register_clock_pins axi_clk]
set block_pins [lmap pin [register_clock_pins clk] {
  if {[string match u_regs.* [get_full_name $pin]]} {set pin} else continue
}]
set delay_cells {}
foreach inst [$block getInsts] {
  if {[string match axi_clk_delay* [$inst getName]]} { lappend delay_cells [$inst getName] }
}
set delay_cells [lsort -dictionary $delay_cells]
set offsets {}
set cell_delays {}
foreach corner [flow_corners] {
  lappend offsets [expr {[mean [arrivals $axi_pins axi_clk $corner]] - [mean [arrivals $block_pins clk $corner]]}]
  lappend cell_delays [mean [lmap name $delay_cells {
    expr {[clock_arrival [get_pins $name/Y] axi_clk $corner] - [clock_arrival [get_pins $name/A] axi_clk $corner]}
  }]]
}
set removed 0
set best_miss [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
for {set count 1} {$count <= [llength $delay_cells]} {incr count} {
  set miss [tcl::mathfunc::max {*}[lmap offset $offsets delay $cell_delays {expr {abs($offset - $count * $delay)}}]]
  if {$miss < $best_miss} {
    set removed $count
    set best_miss $miss
  }
}
puts "eco: axi_clk against clk at the register block, [join [lmap offset $offsets {format %.1f $offset}] { and }] ps;\
 $removed of [llength $delay_cells] delay cells removed, [format %.1f $best_miss] ps expected"
if {$removed > 0} {
  set names [lrange $delay_cells end-[expr {$removed - 1}] end]
  unset_dont_touch [get_cells $names]
  remove_buffers {*}$names
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Hold buffers go in at the clock and route stages on estimated wires. On
# the tiles' scan outputs into the lockup latches they came to six to eight
# a path, which left over 100 ps of hold slack at FF and made these the
# top's worst setup paths. On every path that keeps less than 60 ps of
# setup at SS they come out here, and the repair below puts back what the
# extracted wires need.
set refit {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 60] {
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^(hold[0-9]+)/} $name all cell]} { dict set refit $cell 1 }
  }
}
if {[dict size $refit] > 0} {
  remove_buffers {*}[dict keys $refit]
}
puts "eco: [dict size $refit] hold buffers taken off paths with less than 60 ps of setup"

# sign-off's extraction read the region inputs 9 ps slower than this one
repair_timing -setup_margin 20 -hold_margin 10

source [file join [file dirname [info script]] hold_recovery.tcl]
set recovered [hold_recovery 10 2]
puts "eco: $recovered hold buffers taken off where the hold slack at both corners exceeds the margin,\
 $::hold_recovery_crossing left on paths between the clocks"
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
