set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/libraries.tcl
set platform $::env(PLATFORM_DIR)

if {[catch {
  # the slow corner, the SRAM's view and the tile's
  source $platform/liberty_suppressions.tcl
  define_corners ss
  read_cell_libraries $platform ss
  read_liberty -corner ss $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner ss $::env(TILE_DIR)/tau_tile_ss.lib
  read_cell_lefs $platform
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $::env(TILE_DIR)/tau_tile.lef
  read_def $::env(DEF)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)

  set pins [get_pins g_tile*.u_tile/clk]
  if {[llength $pins] != 8} { error "[llength $pins] tile clk pins, not 8" }
  proc late_times {pins} {
    lmap pin $pins {get_property $pin arrival_max_rise}
  }

  # a tile that takes clk later loses setup on its outputs, so the latest
  # arrival may not move later
  proc cost {pins limit} {
    set times [late_times $pins]
    set last [tcl::mathfunc::max {*}$times]
    expr {$last - [tcl::mathfunc::min {*}$times] + 2.0 * max(0.0, $last - $limit)}
  }
  set start [late_times $pins]
  set limit [tcl::mathfunc::max {*}$start]
  set spread [expr {$limit - [tcl::mathfunc::min {*}$start]}]
  puts [format "tile clock: clk pins at SS, late edge, spread over %.1f ps before sizing" $spread]

  set tree {}
  foreach inst [get_cells tile_clock_*] {
    set name [get_full_name $inst]
    if {[regexp {^tile_clock_(repeater|1|2|leaf)_} $name]} { lappend tree $name }
  }
  set tree [lsort -dictionary $tree]
  set sizes {BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  set best_cost [cost $pins $limit]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set before $best_cost
    foreach name $tree {
      set best [get_property [get_cells $name] ref_name]
      foreach size $sizes {
        if {$size eq $best} { continue }
        replace_cell [get_cells $name] $size
        set trial [cost $pins $limit]
        if {$trial < $best_cost - 0.05} {
          set best_cost $trial
          set best $size
        }
      }
      replace_cell [get_cells $name] $best
    }
    puts [format "tile clock: sizing pass %d, cost %.1f ps" $pass $best_cost]
    if {$best_cost > $before - 0.5} { break }
  }

  set times [late_times $pins]
  puts [format "tile clock: clk pins at SS, late edge, %.1f to %.1f ps after sizing" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  set file [open $::env(SIZES) w]
  foreach name $tree {
    puts $file "$name [get_property [get_cells $name] ref_name]"
  }
  close $file
} error]} {
  puts "tile clock: $error"
  exit 1
}
puts "TILE CLOCK DONE"
