proc scan_master_for {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# each flop keeps its name, so that register names still match the RTL
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $enable_port]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} { continue }
    set scan_name [scan_master_for [$master getName]]
    if {$scan_name eq ""} {
      if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  foreach item $left {
    puts "scan: not swapped, $item"
  }
  return $swapped
}

proc scan_flops {{clock ""}} {
  set block [ord::get_db_block]
  set flops {}
  if {$clock ne ""} {
    foreach cell [all_registers -edge_triggered -clock [get_clocks $clock] -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_by_location {insts count axis} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [inst_center $inst] $index] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set groups {}
  set total [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {($k * $total) / $count}]
    set last [expr {(($k + 1) * $total) / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# serpentine over strips of the given width
proc serpentine {insts width_um axis} {
  if {[llength $insts] == 0} { return {} }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {int($width_um * $unit)}]
  set run [expr {$axis eq "x" ? 0 : 1}]
  set across [expr {1 - $run}]
  set strips {}
  foreach inst $insts {
    set center [inst_center $inst]
    dict lappend strips [expr {[lindex $center $run] / $width}] [list [lindex $center $across] $inst]
  }
  set order {}
  set flip 0
  foreach strip [lsort -integer [dict keys $strips]] {
    set items [lsort -integer -index 0 [dict get $strips $strip]]
    if {$flip} { set items [lreverse $items] }
    foreach item $items { lappend order [lindex $item 1] }
    set flip [expr {!$flip}]
  }
  return $order
}

proc connect_chain {flops in_net} {
  set net $in_net
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    set out [$flop findITerm QN]
    set net [$out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
      $out connect $net
    }
  }
  return $net
}

proc place_near {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc add_scan_cell {master_name name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  place_near $inst $location
  return $inst
}

proc add_lockup_latch {name d_net clock_net location} {
  set block [ord::get_db_block]
  set latch [add_scan_cell DLLx1_ASAP7_75t_R $name $location]
  [$latch findITerm D] connect $d_net
  [$latch findITerm CLK] connect $clock_net
  set q_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $q_net
  return $q_net
}

# the netlist ties scan outputs low: the tie and its buffer go
proc drive_port {port net location} {
  set block [ord::get_db_block]
  set port_net [port_net $port]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver [$iterm getInst]
    $iterm disconnect
    set loads 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr loads }
    }
    if {$loads == 0} { remove_dangling_driver $driver }
  }
  set name "scan_out_buffer_[regsub -all {[^A-Za-z0-9]} $port _]"
  set buffer [add_scan_cell BUFx2_ASAP7_75t_R $name $location]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  return $buffer
}

proc remove_dangling_driver {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers { remove_dangling_driver $driver }
      odb::dbNet_destroy $net
    }
  }
}

proc release_input {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return }
  $iterm disconnect
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach other [$net getITerms] { remove_dangling_driver [$other getInst] }
    odb::dbNet_destroy $net
  }
}

proc write_scan_chains {path chains} {
  set file [open $path w]
  set index 0
  foreach chain $chains {
    puts $file "chain $index [llength $chain]"
    foreach name $chain { puts $file "  $name" }
    incr index
  }
  close $file
}
