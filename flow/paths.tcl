set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/common/libraries.tcl

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner [flow_corners]
if {[llength $corner] != 1} {
  error "paths: one corner a session, not '$corner'"
}

# inputs
set views {}
if {[info exists ::env(VIEWS)]} { set views $::env(VIEWS) }
foreach path [concat $::env(DEF) $::env(SPEF) $::env(SDC) $views] {
  if {![file isfile $path]} { error "paths: no file $path" }
}
file mkdir [file dirname $::env(REPORT)]

# libraries of the corner, the SRAM's single view and the tile's views
source $platform/liberty_suppressions.tcl
define_corners $corner
read_cell_libraries $platform $corner
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
read_cell_lefs $platform
read_lef $platform/lef/fakeram_256x128.lef
foreach path $views {
  if {[file extension $path] eq ".lef"} {
    read_lef $path
  } else {
    read_liberty -corner $corner $path
  }
}

read_def $::env(DEF)
read_spef $::env(SPEF)

# the SDC asks for clock arrivals, so the tree counts as built, and the SPEF
# is read again because a load set by the SDC reaches no net reduced before it
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

# annotation
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  error "paths: report_parasitic_annotation not understood:\n$annotation"
}

set block [ord::get_db_block]
set unit_um [expr {double([$block getDbUnitsPerMicron])}]
set lines {}
proc line {args} { lappend ::lines [join $args] }

proc on_macro {pin} {
  if {[get_property $pin is_port]} { return 0 }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# the module instance a pin belongs to: the path down to the last u_ name,
# and a macro is a unit of its own
proc unit {pin} {
  if {[get_property $pin is_port]} { return port }
  set instance [get_full_name [$pin instance]]
  if {[on_macro $pin]} { return $instance }
  set names [lrange [split $instance .] 0 end-1]
  set last -1
  for {set index 0} {$index < [llength $names]} {incr index} {
    if {[string match u_* [lindex $names $index]]} { set last $index }
  }
  if {$last < 0} { return $::level }
  return [join [lrange $names 0 $last] .]
}

proc clock_pin {pin} {
  if {[get_property $pin is_port]} { return "" }
  set instance [get_full_name [$pin instance]]
  foreach name {CLK clk} {
    set found [get_pins -quiet $instance/$name]
    if {[llength $found] == 1} { return $found }
  }
  return ""
}

# rising-edge latency, midway between early and late
proc latency {pin} {
  if {$pin eq ""} { return "" }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} { return "" }
  return [expr {($late + $early) / 2.0}]
}

proc figure {value} {
  if {$value eq ""} { return - }
  return [format %.1f $value]
}

# cells on the data path, the share of it spent in wires, and the number of
# buffers and inverters among the cells
proc path_shape {path} {
  set points [get_property $path points]
  set cells 0
  set buffers 0
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous last_pin last_arrival
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $arrival - $last_arrival}]
      } elseif {![get_property $pin is_port]} {
        incr cells
        set cell [get_property [$pin instance] liberty_cell]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { incr buffers }
      }
    }
    set previous [list $pin $arrival]
  }
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  return [list $cells $buffers $wire [expr {$last - $first}]]
}

proc worst_paths {side count} {
  set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set sorted [lsort -real -index 1 [lmap path $paths { list $path [get_property $path slack] }]]
  return [lmap item [lrange $sorted 0 [expr {$count - 1}]] { lindex $item 0 }]
}

proc report_paths {side count title} {
  set paths [worst_paths $side $count]
  if {[llength $paths] == 0} { error "paths: no $side path" }

  # a clock arrival read from a pin starts a new search, which frees the
  # paths, so every path is read first
  set rows {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lappend rows [list $start $end [get_property $path slack] [path_shape $path] \
      [get_full_name [get_property $path endpoint_clock_pin]]]
  }
  set detail [file rootname $::env(REPORT)].$side.rpt
  close [open $detail w]
  foreach row $rows {
    lassign $row start end
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
      -from $start -to $end >> $detail
  }

  line "== $title"
  line [format "%-3s %8s %6s %7s %8s %8s %8s %8s  %s" rank slack_ps levels buffers data_ps wire_ps start_ck end_ck "start -> end"]
  set rank 0
  set pairs {}
  foreach row $rows {
    lassign $row start end slack shape end_clock_pin
    lassign $shape cells buffers wire data
    incr rank
    set start_clock [latency [clock_pin $start]]
    set end_clock [latency [get_pins -quiet $end_clock_pin]]
    line [format "%-3d %8.1f %6d %7d %8.1f %8.1f %8s %8s  %s -> %s" $rank $slack $cells $buffers \
      $data $wire [figure $start_clock] [figure $end_clock] [get_full_name $start] [get_full_name $end]]
    line [format "    units %s -> %s" [unit $start] [unit $end]]
    set key "[unit $start] -> [unit $end]"
    if {![dict exists $pairs $key]} {
      dict set pairs $key [list 0 $slack]
    }
    lassign [dict get $pairs $key] paths_in_pair worst
    dict set pairs $key [list [incr paths_in_pair] [expr {min($worst, $slack)}]]
  }
  line "-- $title by unit"
  line [format "%5s %8s  %s" paths worst_ps "start unit -> end unit"]
  dict for {key value} $pairs {
    lassign $value paths_in_pair worst
    line [format "%5d %8.1f  %s" $paths_in_pair $worst $key]
  }
}

line [format "%-22s %s" level $level]
line [format "%-22s %s" mode $mode]
line [format "%-22s %s" corner $corner]
line [format "%-22s %s" def $::env(DEF)]
line [format "%-22s %s" spef $::env(SPEF)]
line [format "%-22s %s" sdc $::env(SDC)]
line [format "%-22s %d" unannotated_drivers $unannotated]
line [format "%-22s %d" partial_drivers $partial]
line [format "%-22s %.1f" setup_ps [worst_slack -max]]
line [format "%-22s %.1f" hold_ps [worst_slack -min]]

# Paths between clk and axi_clk have no synchronizer, so their slack bounds
# the offset that the chip may leave between the two clock pins. A later
# axi_clk adds to the setup of paths into axi_clk and takes from their hold,
# and the other way round for paths into clk.
if {$mode eq "func" && [llength [get_clocks -quiet axi_clk]]} {
  set crossing {}
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 1]
      if {[llength $paths] == 0} { error "paths: no $check path from $from to $to" }
      dict set crossing $check $from [get_property [lindex $paths 0] slack]
      line [format "%-30s %.1f" crossing_${check}_${from}_to_$to [dict get $crossing $check $from]]
    }
  }
  set late [expr {min([dict get $crossing setup axi_clk], [dict get $crossing hold clk])}]
  set early [expr {min([dict get $crossing setup clk], [dict get $crossing hold axi_clk])}]
  line [format "%-30s %.1f" axi_clk_late_ps $late]
  line [format "%-30s %.1f" axi_clk_early_ps $early]
}

set side [expr {$::env(SIDE) eq "setup" ? "max" : "min"}]
report_paths $side $::env(COUNT) "$::env(SIDE) $mode $corner, one path an endpoint"

# clock arrivals of clk by register group
proc group_of {name} {
  foreach {group pattern} {
    lockup_latches scan_lockup_*
    tile_clock_pins g_tile*.u_tile/clk
    sram_clock_pins *.u_sram.u_ram/clk
    count_tables g_region*.u_ingress.u_table.*
    write_queues g_region*.u_ingress.u_queue.*
    ingress g_region*.u_ingress.*
    feeders g_region*.u_feeder.*
    scheduler u_scheduler.*
    merge u_merge.*
    register_file u_regs.*
  } {
    if {[string match $pattern $name]} { return $group }
  }
  return top_level
}

proc summary {values} {
  set count [llength $values]
  if {$count == 0} { return [list 0 - - -] }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [format %.1f $mean] [format %.1f [tcl::mathfunc::min {*}$values]] \
    [format %.1f [tcl::mathfunc::max {*}$values]]]
}

proc die_edge {bterm} {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge ""
  set best ""
  foreach {name gap} $gaps {
    if {$best eq "" || $gap < $best} { set edge $name; set best $gap }
  }
  return $edge
}

proc report_clock_groups {clock} {
  set arrival {}
  set members {}
  set macro_pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set time [latency $pin]
    if {$time eq ""} { error "paths: no clock arrival at [get_full_name $pin]" }
    set name [get_full_name $pin]
    dict set arrival $name $time
    if {[on_macro $pin]} { dict set macro_pins $name 1 }
    dict lappend members [group_of $name] $time
  }

  # registers next to a port, by the die edge of the port; the paths are read
  # before any arrival, which would free them
  set found {}
  foreach {side ports} [list endpoint [all_inputs -no_clocks] startpoint [all_outputs]] {
    set filter [expr {$side eq "endpoint" ? "-from" : "-to"}]
    set other [expr {$side eq "endpoint" ? "startpoint" : "endpoint"}]
    foreach path [find_timing_paths $filter $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend found [list [get_property $path $other] [get_property $path $side]]
    }
  }
  foreach pair $found {
    lassign $pair port pin
    if {[get_property $pin is_port] || ![get_property $port is_port]} { continue }
    if {[on_macro $pin]} { continue }
    set bterm [$::block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} { error "paths: no pin shape for port [get_full_name $port]" }
    set clock_pin [clock_pin $pin]
    if {$clock_pin eq ""} { continue }
    set name [get_full_name $clock_pin]
    if {[dict exists $arrival $name]} { dict set port_pins([die_edge $bterm]) $name [dict get $arrival $name] }
  }

  line "== clock arrival of $clock by register group"
  line [format "%-22s %6s %8s %8s %8s  %s" group pins mean min max note]
  foreach edge {north south east west} {
    if {![info exists port_pins($edge)]} { continue }
    lassign [summary [dict values $port_pins($edge)]] count mean low high
    line [format "%-22s %6d %8s %8s %8s" port_registers_$edge $count $mean $low $high]
  }
  set registers {}
  set cell_names {}
  dict for {name time} $arrival {
    if {![dict exists $macro_pins $name]} {
      lappend registers $time
      lappend cell_names $name
    }
  }
  set lowest [tcl::mathfunc::min {*}$registers]
  set highest [tcl::mathfunc::max {*}$registers]
  foreach group {ingress count_tables write_queues feeders scheduler merge register_file top_level
                 lockup_latches tile_clock_pins sram_clock_pins} {
    if {![dict exists $members $group]} { continue }
    set times [dict get $members $group]
    lassign [summary $times] count mean low high
    set note {}
    if {[tcl::mathfunc::min {*}$times] == $lowest} { lappend note "sets the min" }
    if {[tcl::mathfunc::max {*}$times] == $highest} { lappend note "sets the max" }
    line [format "%-22s %6d %8s %8s %8s  %s" $group $count $mean $low $high [join $note ", "]]
  }
  set low_pin [lindex $cell_names [lsearch -real -exact $registers $lowest]]
  set high_pin [lindex $cell_names [lsearch -real -exact $registers $highest]]
  line [format "standard-cell registers %d, skew %.1f ps, min %.1f at %s, max %.1f at %s" \
    [llength $registers] [expr {$highest - $lowest}] $lowest $low_pin $highest $high_pin]

  # tile pins on the late edge, the figure that the tiles are balanced to
  set tiles [lsort -dictionary [lmap pin [get_pins -quiet g_tile*.u_tile/clk] {get_full_name $pin}]]
  if {[llength $tiles] > 0} {
    set late [lmap name $tiles {get_property [get_pins $name] arrival_max_rise}]
    set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    line [format "tile clk pins, late edge: %s ps, spread %.1f ps" [join [lmap time $late {format %.1f $time}] " "] $spread]
    if {$spread > $::env(TILE_SPREAD_PS)} {
      error "paths: the tiles' clk pins spread over [format %.1f $spread] ps, more than $::env(TILE_SPREAD_PS) ps"
    }
  }
}

# The clock path of each port register and tile clock pin, cut into the
# trunk to the middle, the tree's distribution, the clock gate with its own
# tree and the leaf buffer, as midway latencies at the end of each part.
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} { return "" }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $driver
  }
  return ""
}

proc clock_parts {sink} {
  set parts [dict create trunk 0.0 distribution 0.0 gate 0.0 leaf 0.0 clock clk]
  set stages 0
  set pin $sink
  set sink_time [latency $sink]
  set chain {}
  while 1 {
    set driver [clock_driver $pin]
    if {$driver eq ""} { break }
    set cell [$driver instance]
    lappend chain [list [get_full_name $cell] [latency $driver]]
    set next [get_pins -quiet "[get_full_name $cell]/A"]
    if {[llength $next] == 0} { set next [get_pins -quiet "[get_full_name $cell]/CLK"] }
    if {[llength $next] != 1} { break }
    set pin $next
  }
  set previous 0.0
  set index 0
  set count [llength $chain]
  foreach item [lreverse $chain] {
    lassign $item name time
    incr index
    if {[string match axi_clk_line_* $name]} { dict set parts clock axi_clk }
    if {[string match clock_spine_* $name] || [string match axi_clk_line_* $name] || [string match axi_clk_delay* $name]} {
      set part trunk
    } elseif {[string match *u_icg* $name] || [regexp {^clk(buf|net)_[0-9_]*(f_)?g_} $name]} {
      set part gate
    } elseif {$index == $count} {
      set part leaf
    } else {
      set part distribution
    }
    dict set parts $part [expr {[dict get $parts $part] + $time - $previous}]
    set previous $time
  }
  dict set parts leaf [expr {[dict get $parts leaf] + $sink_time - $previous}]
  dict set parts levels $count
  return $parts
}

proc report_clock_parts {clock} {
  set found {}
  foreach {side ports} [list endpoint [all_inputs -no_clocks] startpoint [all_outputs]] {
    set filter [expr {$side eq "endpoint" ? "-from" : "-to"}]
    foreach path [find_timing_paths $filter $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend found [get_property $path $side]
    }
  }
  set sinks {}
  foreach pin $found {
    if {[get_property $pin is_port] || [on_macro $pin]} { continue }
    set clock_pin [clock_pin $pin]
    if {$clock_pin eq ""} { continue }
    dict set sinks [get_full_name $clock_pin] $clock_pin
  }
  set tiles [get_pins -quiet g_tile*.u_tile/clk]
  line "== $clock path by part, midway latency at the end of each part (ps)"
  line [format "%-24s %6s %8s %8s %8s %8s %8s %8s" sinks count trunk distribution gate leaf total levels]
  set rows {}
  foreach pin [dict values $sinks] {
    set parts [clock_parts $pin]
    dict lappend rows port_registers_[dict get $parts clock] $parts
  }
  foreach pin $tiles {
    dict lappend rows tile_clock_pins [clock_parts $pin]
  }
  foreach label {port_registers_clk port_registers_axi_clk tile_clock_pins} {
    if {![dict exists $rows $label]} { error "paths: no $label for the clock parts" }
    set sums [dict create trunk 0.0 distribution 0.0 gate 0.0 leaf 0.0 levels 0]
    foreach parts [dict get $rows $label] {
      foreach part {trunk distribution gate leaf levels} {
        dict set sums $part [expr {[dict get $sums $part] + [dict get $parts $part]}]
      }
    }
    set count [llength [dict get $rows $label]]
    set means [dict map {part value} $sums { expr {$value / double($count)} }]
    set total [expr {[dict get $means trunk] + [dict get $means distribution] + [dict get $means gate] + [dict get $means leaf]}]
    line [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $label $count [dict get $means trunk] \
      [dict get $means distribution] [dict get $means gate] [dict get $means leaf] $total [dict get $means levels]]
  }
  foreach tile [lsort -dictionary [lmap pin $tiles {get_full_name $pin}]] {
    set parts [clock_parts [get_pins $tile]]
    line [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8d" [lindex [split $tile .] 0] 1 [dict get $parts trunk] \
      [dict get $parts distribution] [dict get $parts gate] [dict get $parts leaf] [latency [get_pins $tile]] [dict get $parts levels]]
  }
}

# routed length, the long side of each wire shape summed
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return - }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $paths $wire
  set total 0
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} { continue }
      incr total [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  return [format %.0f [expr {$total / $::unit_um}]]
}

# clock nets by the worst slew at their loads, once over register clock
# pins alone, as sign-off measures clock slew, and once over every load
proc report_clock_slew {count} {
  set sinks {}
  foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] 1 }
  set rows {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {[llength $loads] == 0} { continue }
    set any [list 0.0 -]
    set sink [list 0.0 -]
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      set name [get_full_name $pin]
      if {$slew > [lindex $any 0]} { set any [list $slew $name] }
      if {[dict exists $sinks $name] && $slew > [lindex $sink 0]} { set sink [list $slew $name] }
    }
    lappend rows [list $net [llength $loads] {*}$sink {*}$any]
  }
  if {[llength $rows] == 0} { error "paths: no clock nets" }
  foreach {index title} {2 "register clock pins" 4 "any load"} {
    line "== clock nets by slew at $title, [llength $rows] nets"
    line [format "%-3s %8s %6s %8s %-22s %-10s %-18s %s" rank slew_ps loads wire_um driver driver_um pins_um "net, worst load"]
    set rank 0
    foreach row [lrange [lsort -real -decreasing -index $index $rows] 0 [expr {$count - 1}]] {
      set net [lindex $row 0]
      set loads [lindex $row 1]
      set slew [lindex $row $index]
      set pin [lindex $row [expr {$index + 1}]]
      incr rank
      set driver -
      set at -
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set instance [$term getInst]
          set driver [[$instance getMaster] getName]
          lassign [$instance getLocation] x y
          set at [format "%.0f,%.0f" [expr {$x / $::unit_um}] [expr {$y / $::unit_um}]]
        }
      }
      set box [$net getTermBBox]
      set span [format "%.0f-%.0f,%.0f-%.0f" [expr {[$box xMin] / $::unit_um}] [expr {[$box xMax] / $::unit_um}] \
        [expr {[$box yMin] / $::unit_um}] [expr {[$box yMax] / $::unit_um}]]
      line [format "%-3d %8.1f %6d %8s %-22s %-10s %-18s %s, %s" $rank $slew $loads [wire_length $net] $driver $at \
        $span [$net getName] $pin]
    }
  }
}

if {[info exists ::env(CLOCK_GROUPS)] && $::env(CLOCK_GROUPS) ne ""} {
  report_clock_groups $::env(CLOCK_GROUPS)
  report_clock_parts $::env(CLOCK_GROUPS)
  report_clock_slew 5
}

set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "PATHS DONE $level $mode $corner"
