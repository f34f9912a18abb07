source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

load_stage 2_place $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# the tree builder would give the SRAMs a macro tree of their own, ahead of
# the registers: their clock pins come off now and join the register tree
# once it is built
set sram_clocks {}
foreach inst [instances_of fakeram_256x128] {
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# A line of buffers from a net's driver to its loads, through the given
# points, for the unloaded trunk and for the delay of axi_clk
proc buffer_line {net name points} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  set index 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    if {$index > 0} { set_dont_touch [get_nets [$net getName]] }
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# unloaded trunk from the west clk pin to the middle of the strip, in the
# north band above the tiles
set core [$block getCoreArea]
set tiles_top [$core yMin]
foreach inst [instances_of tau_tile] {
  set tiles_top [expr {max($tiles_top, [[$inst getBBox] yMax])}]
}
set trunk_y [expr {($tiles_top + [$core yMax]) / 2}]
set start_x [expr {[$core xMin] + 2 * $unit}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set count [expr {max(1, int(ceil(($middle_x - $start_x) / (100.0 * $unit))))}]
set trunk_points {}
for {set index 1} {$index <= $count} {incr index} {
  lappend trunk_points [list [expr {$start_x + int($index * ($middle_x - $start_x) / double($count))}] $trunk_y]
}
set trunk_end [buffer_line [port_net clk] clock_spine $trunk_points]

# The two clocks are timed as one domain, but clk reaches the west column
# only after the trunk and half the tree. A chain of small buffers that
# matched it at the slow corner left axi_clk 68 ps early at the fast one,
# so axi_clk first runs out along the trunk and back, whose wires keep the
# two alike over the corners, and small buffers trim the rest after the tree.
set line_points [lrange $trunk_points 0 end-1]
foreach point [lreverse $line_points] {
  lappend line_points [list [lindex $point 0] [expr {$trunk_y - int(1.08 * $unit)}]]
}
lappend line_points [list $start_x [expr {$trunk_y - int(1.08 * $unit)}]]
set axi_root [buffer_line [port_net axi_clk] axi_clk_line $line_points]
global_connect
detailed_placement

# With a list of nets the tree builder leaves the nets behind the clock
# gates alone. Built in the same call as the main tree, the 263 gated
# branches were left out of its balance and the clk registers lay 397 ps
# apart, so their trees are built first and the main tree is balanced
# against them.
# sign-off holds clock pins to 60 ps of slew at TT, and the trees keep 5 ps
set sink_slew 55

set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend gated_nets [$gated getName] }
}
clock_tree_synthesis -clk_nets $gated_nets \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_sink_slew $sink_slew

# balanced tree from the middle, with the tiles' insertion delay taken from
# their views, and the small axi_clk tree in the west column
clock_tree_synthesis -clk_nets [list [$trunk_end getName] [$axi_root getName]] \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 25 -max_sink_slew $sink_slew

# Each SRAM joins the tree beside the leaf of the nearest register. Only
# a net that runs back to the clk port through buffers alone serves, since a
# register behind a clock gate would stop the SRAM's clock with it.
proc ungated_from {net port_name} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} { return 1 }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set leaves {}
set ungated {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set iterm [$inst findITerm CLK]
  set leaf [$iterm getNet]
  if {$leaf eq "NULL"} { continue }
  set name [$leaf getName]
  if {![dict exists $ungated $name]} {
    dict set ungated $name [ungated_from $leaf clk]
  }
  if {![dict get $ungated $name]} { continue }
  lassign [$iterm getAvgXY] found x y
  lappend leaves [list $x $y $leaf]
}
puts "clock: [llength $leaves] registers on ungated clk leaves, [llength [dict keys $ungated]] leaf nets seen"
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y leaf_net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no ungated clk leaf for [[$pin getInst] getName]"
  }

  # An SRAM's clock pin loads as much as 40 register pins, which took the
  # leaves that it joined to 52 to 59 ps of slew. It gets a leaf buffer of
  # its own instead, beside the register leaf and fed from the same net.
  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  set name sram_clock_[[$pin getInst] getName]
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
  $buffer setLocation [expr {$x + 3 * $unit}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
}
global_connect

# trim of axi_clk against the clk registers of the register block
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set axi_pins [register_clock_pins axi_clk]
set block_pins [lmap pin [register_clock_pins clk] {
  if {[string match u_regs.* [get_full_name $pin]]} {set pin} else continue
}]
proc axi_offsets {axi_pins block_pins} {
  lmap corner [flow_corners] {
    expr {[mean [arrivals $axi_pins axi_clk $corner]] - [mean [arrivals $block_pins clk $corner]]}
  }
}
proc worst_offset {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}
set offsets [axi_offsets $axi_pins $block_pins]
puts "clock: axi_clk against clk at the register block, [join $offsets { and }] ps"
set delay_location [list [expr {$start_x / double($unit)}] [expr {($trunk_y - 2 * $unit) / double($unit)}]]
# a first guess of 15 ps a buffer, then what the last one gave
set step [lmap offset $offsets {expr {15.0}}]
set delays {}
while {[llength $delays] < 60} {
  set ahead [lmap offset $offsets gain $step {expr {$offset + $gain}}]
  if {[worst_offset $ahead] >= [worst_offset $offsets]} { break }
  lappend delays [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$axi_root getName]] \
    -location $delay_location -buffer_name axi_clk_delay -net_name axi_clk_delay]
  estimate_parasitics -placement
  set next [axi_offsets $axi_pins $block_pins]
  set step [lmap offset $offsets later $next {expr {$later - $offset}}]
  set offsets $next
}
puts "clock: [llength $delays] delay buffers on axi_clk, [join $offsets { and }] ps left"
foreach buffer $delays {
  set_dont_touch $buffer
}
detailed_placement

# constraints again with the tree built, so that port delays count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The hold margin covers the tile boundary, where the tile's fast view gives
# its own hold inside. Inside the tile the views carry its margin.
estimate_parasitics -placement
repair_design
repair_timing -setup_margin 10 -hold_margin 10

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_clock
report_corners 3_clock
report_clock_figures 3_clock
report_checks -path_delay max -group_path_count 5 > [stage_path 3_clock.setup.rpt]
report_checks -path_delay min -group_path_count 5 > [stage_path 3_clock.hold.rpt]
save_stage 3_clock
