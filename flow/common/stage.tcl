proc stage_path {name} {
  return [file join $::env(RESULTS_DIR) $name]
}

proc load_stage {name sdc} {
  read_db [stage_path $name.odb]
  read_sdc $sdc
}

proc save_stage {name} {
  write_db [stage_path $name.odb]
  write_def [stage_path $name.def]
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
  return $names
}

# instances in region order
proc instances_of {master_name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend insts [list [$inst getName] $inst] }
  }
  return [lmap item [lsort -dictionary -index 0 $insts] {lindex $item 1}]
}

proc design_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { continue }
    set box [$inst getBBox]
    if {[$master isBlock]} {
      # count only the part of a macro inside the core
      set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$dx > 0 && $dy > 0} { set used [expr {$used + double($dx) * $dy}] }
    } else {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {100.0 * $used / $core_area}]
}

proc report_stage {name} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set lines [list \
    [format "stage          %s" $name] \
    [format "corners        %s" [flow_corners]] \
    [format "die_um         %.3f x %.3f" [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}]] \
    [format "core_um        %.3f x %.3f" [expr {[$core dx] / $unit}] [expr {[$core dy] / $unit}]] \
    [format "instances      %d" [llength [$block getInsts]]] \
    [format "utilization    %.1f" [design_utilization]] \
    [format "setup_wns_ps   %.1f" [expr {min(0.0, $setup)}]] \
    [format "setup_slack_ps %.1f" $setup] \
    [format "setup_tns_ps   %.1f" $tns] \
    [format "hold_slack_ps  %.1f" $hold]]
  set file [open [stage_path $name.summary] w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# slack of paths inside one group of registers
proc report_group_slack {name pattern path} {
  set block [ord::get_db_block]
  set registers {}
  foreach cell [get_cells -quiet $pattern] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} { lappend registers $cell }
  }
  set file [open $path a]
  if {[llength $registers] == 0} {
    puts $file [format "%-14s none (no registers match %s)" ${name}_ps $pattern]
    close $file
    return
  }
  set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
  if {[llength $paths] > 0} {
    puts $file [format "%-14s %.1f" ${name}_ps [sta::time_sta_ui [[lindex $paths 0] slack]]]
  } else {
    puts $file [format "%-14s none (no path)" ${name}_ps]
  }
  puts $file [format "%-14s %d" ${name}_regs [llength $registers]]
  close $file
  report_checks -from $registers -to $registers -path_delay max -format full_clock_expanded \
    > [file rootname $path].$name.rpt
}
