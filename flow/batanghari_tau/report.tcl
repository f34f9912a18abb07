# extraction reaches the timer only through a SPEF, read once for each corner
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef [stage_path $name.spef]
  foreach corner [flow_corners] {
    read_spef -corner $corner [stage_path $name.spef]
  }
}

proc report_corners {name} {
  set file [open [stage_path $name.summary] a]
  foreach corner [flow_corners] {
    puts $file [format "%-18s %.1f" setup_${corner}_ps [worst_slack -max -corner $corner]]
    puts $file [format "%-18s %.1f" tns_${corner}_ps [total_negative_slack -max -corner $corner]]
    puts $file [format "%-18s %.1f" hold_${corner}_ps [worst_slack -min -corner $corner]]
  }
  close $file
}

# rising-edge latency at a register clock pin, midway between early and
# late unless the edge is given
proc clock_arrival {pin clock corner {edge midway}} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
  switch $edge {
    early { return $early }
    late { return $late }
  }
  return [expr {($early + $late) / 2.0}]
}

# clock pins of the standard-cell registers of a clock; macros and clock
# gates are left out, as the port budgets leave them out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} { continue }
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} { continue }
    lappend pins $pin
  }
  return $pins
}

proc arrivals {pins clock corner} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $clock $corner]
    if {$time ne ""} { lappend times $time }
  }
  return $times
}

proc mean {values} {
  if {[llength $values] == 0} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers that take an input port or drive an output port
proc port_register_pins {ports direction} {
  set block [ord::get_db_block]
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set side endpoint
  } else {
    set ends [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set side startpoint
  }
  set found {}
  foreach end $ends {
    set pin [get_property $end $side]
    if {[get_property $pin is_port]} { continue }
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} { continue }
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} { continue }
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {[llength $clock_pin] == 1} { dict set found [get_full_name $clock_pin] $clock_pin }
  }
  return [dict values $found]
}

# latency, skew and the port registers' distance from their clock's mean
proc report_clock_figures {name} {
  set summary [open [stage_path $name.summary] a]
  set detail [open [stage_path $name.clocks.rpt] w]
  set groups {
    region_inputs in rgn*
    reset in rst_n
    tau_outputs out tau_*
    scan_inputs in scan_in*
    scan_outputs out scan_out*
    axi_inputs in s_axi_*
    axi_outputs out s_axi_*
  }
  foreach clock {clk axi_clk} {
    set pins($clock) [register_clock_pins $clock]
  }
  foreach corner [flow_corners] {
    foreach clock {clk axi_clk} {
      set times [arrivals $pins($clock) $clock $corner]
      set center($clock) [mean $times]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $summary [format "%-18s %.1f to %.1f, mean %.1f" latency_${clock}_${corner}_ps $low $high $center($clock)]
      puts $detail [format "%s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps" \
        $clock $corner [llength $times] $low $high $center($clock)]
    }
    set west [arrivals [lmap pin $pins(clk) {if {[string match u_regs.* [get_full_name $pin]]} {set pin} else continue}] clk $corner]
    puts $summary [format "%-18s %.1f" clk_regs_${corner}_ps [mean $west]]
    puts $detail [format "clk at the register block, %s: mean %.1f ps over %d registers" $corner [mean $west] [llength $west]]
    foreach {group direction pattern} $groups {
      set ports [get_ports -quiet $pattern -filter "direction == ${direction}put"]
      if {[llength $ports] == 0} { continue }
      if {![info exists port_pins($group)]} { set port_pins($group) [port_register_pins $ports $direction] }
      # each register against the mean of its own clock
      set offsets {}
      foreach pin $port_pins($group) {
        foreach clock {clk axi_clk} {
          set time [clock_arrival $pin $clock $corner]
          if {$time ne ""} {
            lappend offsets [expr {$time - $center($clock)}]
            break
          }
        }
      }
      if {[llength $offsets] == 0} {
        puts $detail [format "%s %s: no registers" $group $corner]
        continue
      }
      set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
      puts $summary [format "%-18s %.1f" ${group}_${corner}_ps $worst]
      puts $detail [format "%s %s: %d registers, %.1f to %.1f ps from the mean of their clock, worst %.1f" \
        $group $corner [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $worst]
    }
  }
  close $detail

  # buffers that hold repair inserted, which it names hold*, and the worst
  # slew at an SRAM clock pin
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
  }
  puts $summary [format "%-18s %d" hold_buffers $hold_buffers]
  set slews [lmap pin [get_pins -quiet *.u_sram.u_ram/clk] { get_property $pin slew_max }]
  if {[llength $slews] > 0} {
    puts $summary [format "%-18s %.1f" sram_clock_slew_ps [tcl::mathfunc::max {*}$slews]]
  }
  close $summary
  # a tile's clk pin is early by its own insertion delay, which plain skew
  # counts against the registers
  close [open [stage_path $name.skew.rpt] w]
  foreach corner [flow_corners] {
    report_clock_skew -corner $corner >> [stage_path $name.skew.rpt]
    report_clock_skew -corner $corner -include_internal_latency >> [stage_path $name.skew.rpt]
  }
}
