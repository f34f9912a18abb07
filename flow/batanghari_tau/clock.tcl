source [file join [file dirname [info script]] setup.tcl]

load_stage 2_place $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# the tree builder would give the SRAMs a macro tree of their own, ahead of
# the registers: their clock pins come off now and join the register tree
# once it is built
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} { continue }
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# unloaded spine from the west clk pin to the middle of the strip, in the
# north band above the tiles
set core [$block getCoreArea]
set tiles_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tau_tile"} {
    set tiles_top [expr {max($tiles_top, [[$inst getBBox] yMax])}]
  }
}
set spine_y [expr {($tiles_top + [$core yMax]) / 2}]
set start_x [expr {[$core xMin] + 2 * $unit}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set count [expr {max(1, int(ceil(($middle_x - $start_x) / (100.0 * $unit))))}]
set clock_net [port_net clk]
set loads [lmap iterm [$clock_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
set net $clock_net
set spine {}
for {set index 0} {$index < $count} {incr index} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_R] clock_spine_$index]
  set x [expr {$start_x + int(($index + 1) * ($middle_x - $start_x) / double($count))}]
  $buffer setLocation $x $spine_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  lappend spine $net
  set net [odb::dbNet_create $block clock_spine_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
foreach spine_net [lrange $spine 1 end] {
  set_dont_touch [get_nets [$spine_net getName]]
}
detailed_placement

# balanced tree from the middle, and a small tree for axi_clk; nets behind
# clock gates get a tree only when named
set tree_nets [list [$net getName] [[port_net axi_clk] getName]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 25

# each SRAM joins the leaf net of the nearest register on the core tree
set leaves {}
foreach pin [get_pins -quiet */CLK] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} { continue }
  set inst [$iterm getInst]
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  lassign [$iterm getAvgXY] found x y
  lappend leaves [list $x $y [$iterm getNet]]
}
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
  $pin connect $best
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup_margin 10 -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_clock
report_clock_skew > [stage_path 3_clock.skew.rpt]
report_checks -path_delay max -group_path_count 5 > [stage_path 3_clock.setup.rpt]
report_checks -path_delay min -group_path_count 5 > [stage_path 3_clock.hold.rpt]
save_stage 3_clock
