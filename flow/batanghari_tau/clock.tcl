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

# The tree is built from SLVT buffers. Its RVT buffers took 48 ps a stage
# at SS where these take 30, and the insertion delay of the top, more than
# a period, was set by the cell delays of its 13 stages.
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# A line of buffers from a net's driver to its loads, through the given
# points, for the unloaded trunk and for the delay of axi_clk
proc buffer_line {net name points} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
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

# Unloaded trunk from the clk pin to the middle of the strip. Its first
# buffer stands beside the pin, and the rest run east in the channel
# between the south band and the tiles, at the height of the tree's own
# horizontal branches. The trunk of release 1.0 ran along the north band
# and came down to the root, 190 um longer, and its first stage drove
# 190 um of wire from the pin.
set core [$block getCoreArea]
set tiles_bottom [$core yMax]
foreach inst [instances_of tau_tile] {
  set tiles_bottom [expr {min($tiles_bottom, [[$inst getBBox] yMin])}]
}
set trunk_y [expr {$tiles_bottom - int(2.4 * $unit)}]
set start_x [expr {[$core xMin] + 2 * $unit}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
proc pin_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# points at most step um apart from start_x, which is left out, to end_x
proc points_along {start_x end_x y step} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set count [expr {max(1, int(ceil(($end_x - $start_x) / double($step * $unit))))}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend points [list [expr {$start_x + int($index * ($end_x - $start_x) / double($count))}] $y]
  }
  return $points
}

# Buffers stand about 114 um apart. At 95 um the registers came 23 ps
# later at SS, and at 190 um the trunk's delay no longer followed the
# axi_clk line's over the corners, which left the two clocks 30 ps apart
# at FF.
set trunk_step 120
set trunk_points [concat [list [list $start_x [pin_y clk]]] [points_along $start_x $middle_x $trunk_y $trunk_step]]
set trunk_end [buffer_line [port_net clk] clock_spine $trunk_points]

# The two clocks are timed as one domain, but clk reaches the west column
# only after the trunk and half the tree. A chain of small buffers that
# matched it at the slow corner left axi_clk 68 ps early at the fast one,
# so axi_clk first runs out along the trunk and back, whose wires keep the
# two alike over the corners, and small buffers trim the rest after the tree.
set line_points [concat [list [list $start_x [pin_y axi_clk]]] \
  [lrange [points_along $start_x $middle_x $trunk_y $trunk_step] 0 end-1]]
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
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers \
  -max_sink_slew $sink_slew

# balanced tree from the middle, with the tiles' insertion delay taken from
# their views, and the small axi_clk tree in the west column
clock_tree_synthesis -clk_nets [list [$trunk_end getName] [$axi_root getName]] \
  -root_buf $clock_buffer -buf_list $clock_buffers \
  -max_skew 25 -max_sink_slew $sink_slew

# The SRAMs join the tree now. Only a net that runs back to the clk port
# through buffers alone serves, since a register behind a clock gate would
# stop the SRAM's clock with it.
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

set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} { continue }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [ungated_from $net clk]} {
    lappend taps [list {*}[inst_center $inst] $inst $net]
  }
}

# An SRAM's clock pin loads as much as 40 register pins (25 fF), so it has
# a leaf buffer of its own. A BUFx4 there gave 79 ps of slew at SS, and
# a BUFx8 stays within the tree's slew at every corner.
set sram_leaf_buffer BUFx8_ASAP7_75t_SL
set_propagated_clock [all_clocks]
set sram_buffers {}
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach tap $taps {
    lassign $tap tap_x tap_y inst net
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set name sram_clock_[[$pin getInst] getName]
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block [$db findMaster $sram_leaf_buffer] $name]
  $buffer setLocation [expr {$x + 3 * $unit}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend sram_buffers $buffer
}
estimate_parasitics -placement

# The SRAM holds its inputs for 50 ps, and on the nearest net of the tree
# it was clocked up to 77 ps after the registers that write it at FF, so
# its inputs took about 4,000 hold buffers. Each SRAM therefore moves to
# the net of the tree, within 80 um, that clocks it 7% of their latency
# ahead of those registers (40 ps at FF). The lead comes out of the
# setup of its inputs, which keep more than 170 ps at SS.
set sram_lead 0.07
proc writing_registers {sram} {
  set found {}
  set seen {}
  set pending [lmap iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {$iterm getNet} else continue
  }]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
      }
    }
  }
  return $found
}
foreach pin $sram_clocks buffer $sram_buffers {
  set sram [[$pin getInst] getName]
  set writers {}
  foreach flop [writing_registers [$pin getInst]] {
    dict set writers [$flop getName] [get_pins "[$flop getName]/CLK"]
  }
  if {[dict size $writers] == 0} { error "clock: no register writes $sram" }
  set here [get_pins "[$buffer getName]/A"]
  set sram_pin [get_pins "$sram/clk"]
  set targets {}
  set leaf_delays {}
  foreach corner [flow_corners] {
    set writer_mean [mean [arrivals [dict values $writers] clk $corner]]
    lappend targets [expr {(1.0 - $sram_lead) * $writer_mean}]
    lappend leaf_delays [expr {[clock_arrival $sram_pin clk $corner] - [clock_arrival $here clk $corner]}]
  }
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach tap $taps {
    lassign $tap tap_x tap_y inst net
    if {abs($tap_x - $x) + abs($tap_y - $y) > 80 * $unit} { continue }
    set output [get_pins "[$inst getName]/Y"]
    set miss 0.0
    foreach corner [flow_corners] target $targets delay $leaf_delays {
      set miss [expr {max($miss, abs([clock_arrival $output clk $corner] + $delay - $target))}]
    }
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $best
  puts "clock: $sram on [$best getName], [dict size $writers] writing registers, aim [join [lmap t $targets {format %.1f $t}] { and }] ps, missed by [format %.1f $best_miss] ps"
}
global_connect
estimate_parasitics -placement

# Left to the tree builder, a tile's clk pin shared a buffer with its
# neighbour or hung on 100 um of wire from a buffer at the north edge, and
# after routing tiles 0, 1 and 5 took clk 17 to 29 ps after the others.
# The eight pins therefore move to a tree of their own, a binary tree along
# the channel below the tiles with the same buffers and wire to every pin.
# It starts at the trunk's end, and delay buffers at its root bring the
# pins' median back to where the tree builder had put it.
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} { return [lindex $sorted $middle] }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

set tile_pins [lmap inst [instances_of tau_tile] {$inst findITerm clk}]
set tile_pins [lsort -command {apply {{a b} {
  expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
}}} $tile_pins]
if {[llength $tile_pins] != 8} { error "clock: [llength $tile_pins] tile clk pins, not 8" }
set tile_clock_pins [lmap pin $tile_pins {get_pins "[[$pin getInst] getName]/clk"}]
set tile_targets [lmap corner [flow_corners] {median [arrivals $tile_clock_pins clk $corner]}]

# the tree's nets take the trunk's double width and spacing, which the
# east half's coupling showed they need
set tile_rule [$trunk_end getNonDefaultRule]
if {$tile_rule eq "NULL"} { error "clock: the trunk's net has no non-default rule" }
proc tile_tree_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $net setNonDefaultRule $::tile_rule
  [$buffer findITerm Y] connect $net
  return $net
}

# node positions from the pins up, each midway between its two children
set tile_row [expr {[lindex [[lindex $tile_pins 0] getAvgXY] 2] - 3 * $unit}]
set leaf_x [lmap pin $tile_pins {lindex [$pin getAvgXY] 1}]
set level2_x {}
foreach {left right} $leaf_x { lappend level2_x [expr {($left + $right) / 2.0}] }
set level1_x {}
foreach {left right} $level2_x { lappend level1_x [expr {($left + $right) / 2.0}] }
set root_x [expr {([lindex $level1_x 0] + [lindex $level1_x 1]) / 2.0}]

set root_net [tile_tree_buffer tile_clock_root $clock_buffer $root_x $tile_row $trunk_end]
set level1_nets {}
foreach x $level1_x index {0 1} {
  set repeater_net [tile_tree_buffer tile_clock_repeater_$index $clock_buffer \
    [expr {($root_x + $x) / 2.0}] $tile_row $root_net]
  lappend level1_nets [tile_tree_buffer tile_clock_1_$index $clock_buffer $x $tile_row $repeater_net]
}
set level2_nets {}
foreach x $level2_x index {0 1 2 3} {
  lappend level2_nets [tile_tree_buffer tile_clock_2_$index $clock_buffer $x $tile_row \
    [lindex $level1_nets [expr {$index / 2}]]]
}
set tile_leaf_buffer BUFx4_ASAP7_75t_SL
foreach pin $tile_pins x $leaf_x index {0 1 2 3 4 5 6 7} {
  set net [tile_tree_buffer tile_clock_leaf_$index $tile_leaf_buffer $x $tile_row \
    [lindex $level2_nets [expr {$index / 2}]]]
  $pin disconnect
  $pin connect $net
}

# tree buffers left without a load, those that drove only tiles
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { continue }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set found 1
  }
}
puts "clock: $removed tree buffers that drove only tiles removed"
global_connect
detailed_placement
estimate_parasitics -placement

# delay at the root, a first guess of 20 ps a buffer, then what the last gave
proc worst_offset {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}
proc tile_offsets {pins targets} {
  lmap corner [flow_corners] target $targets {expr {[median [arrivals $pins clk $corner]] - $target}}
}
set offsets [tile_offsets $tile_clock_pins $tile_targets]
puts "clock: tile clk pins against the tree builder's median, [join $offsets { and }] ps"
set root_location [list [expr {$root_x / double($unit)}] [expr {$tile_row / double($unit)}]]
set step [lmap offset $offsets {expr {20.0}}]
set tile_delays {}
while {[llength $tile_delays] < 20} {
  set ahead [lmap offset $offsets gain $step {expr {$offset + $gain}}]
  if {[worst_offset $ahead] >= [worst_offset $offsets]} { break }
  lappend tile_delays [insert_buffer -buffer_cell $clock_buffer -net [get_nets [$root_net getName]] \
    -location $root_location -buffer_name tile_clock_delay -net_name tile_clock_delay]
  estimate_parasitics -placement
  set next [tile_offsets $tile_clock_pins $tile_targets]
  set step [lmap offset $offsets later $next {expr {$later - $offset}}]
  set offsets $next
}
puts "clock: [llength $tile_delays] delay buffers at the tiles' root, [join $offsets { and }] ps left"
set tile_tree {}
foreach inst [$block getInsts] {
  if {[string match tile_clock_* [$inst getName]]} { lappend tile_tree [$inst getName] }
}
foreach name $tile_tree {
  set net [[[$block findInst $name] findITerm Y] getNet]
  if {[$net getNonDefaultRule] eq "NULL"} { $net setNonDefaultRule $tile_rule }
}
set_dont_touch [get_cells $tile_tree]
foreach corner [flow_corners] {
  set times [arrivals $tile_clock_pins clk $corner]
  puts "clock: tile clk pins at $corner, [format %.1f [tcl::mathfunc::min {*}$times]] to [format %.1f [tcl::mathfunc::max {*}$times]] ps"
}

source [file join [file dirname [info script]] scan_reorder.tcl]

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
