proc write_list {path items} {
  set file [open $path w]
  foreach item $items { puts $file $item }
  close $file
}

proc output_iterms {inst} {
  return [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {set iterm} else continue
  }]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# combinational cells whose outputs reach no pin or port
proc dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { continue }
    set outputs [output_iterms $inst]
    if {[llength $outputs] == 0} { continue }
    set live 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && [has_loads $net]} { set live 1 }
    }
    if {!$live} { lappend dead [$inst getName] }
  }
  return $dead
}

proc sweep_dead_cells {dead_before} {
  set block [ord::get_db_block]
  set keep [dict create]
  foreach name $dead_before { dict set keep $name 1 }
  set removed {}
  while {1} {
    set round [lmap name [dead_cells] {if {[dict exists $keep $name]} continue else {set name}}]
    if {[llength $round] == 0} { break }
    foreach name $round {
      set inst [$block findInst $name]
      set nets [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue else {set net}
      }]
      odb::dbInst_destroy $inst
      foreach net [lsort -unique $nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
      lappend removed $name
    }
  }
  return $removed
}

# net references of the cone file: new NAME, out INSTANCE PIN, port NAME
proc reference_net {reference} {
  set block [ord::get_db_block]
  switch -- [lindex $reference 0] {
    new {
      set name [lindex $reference 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    out {
      set inst [$block findInst [lindex $reference 1]]
      if {$inst eq "NULL"} { error "eco: no instance [lindex $reference 1]" }
      set iterm [$inst findITerm [lindex $reference 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[lindex $reference 1]_[lindex $reference 2]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $reference 1]" }
      set net [$bterm getNet]
      # past the port's own buffer, as the flow connects inputs
      set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# scan_en reaches the new cells from the buffered net of the nearest flop
set ::scan_enable_pins {}

proc connect_reference {inst pin reference} {
  if {[lindex $reference 0] eq "port" && [lindex $reference 1] eq "scan_en"} {
    lappend ::scan_enable_pins [$inst findITerm $pin]
    return
  }
  [$inst findITerm $pin] connect [reference_net $reference]
}

proc create_cones {cells registers} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set created {}
  foreach cell $cells {
    lassign $cell name master_name pins synthesized
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    set ::synthesized_name($name) $synthesized
    foreach {pin reference} $pins { connect_reference $inst $pin $reference }
    lappend created $inst
  }
  foreach register $registers {
    lassign $register name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    # bus bits are escaped in the database, as the flow read them
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $block $master $name]
    set ::synthesized_name($name) $name
    foreach {pin reference} $pins { connect_reference $inst $pin $reference }
    if {[$inst findITerm SE] ne "NULL"} { lappend ::scan_enable_pins [$inst findITerm SE] }
    lappend created $inst
  }
  return $created
}

# a changed register's input or a changed port's last buffer takes the
# cone's output; what drove it before is swept once dead
proc connect_endpoints {changed} {
  set block [ord::get_db_block]
  set touched {}
  foreach item $changed {
    lassign $item kind name pin reference
    set net [reference_net $reference]
    if {$kind eq "register"} {
      set iterm [[$block findInst $name] findITerm $pin]
    } else {
      # back through the port's own buffers, up to a net that feeds more
      set iterm ""
      set walk [[$block findBTerm $name] getNet]
      while {1} {
        set driver [net_driver $walk]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { break }
        set iterm [[$driver getInst] findITerm A]
        set walk [$iterm getNet]
        if {[load_count $walk] > 1} { break }
      }
      if {$iterm eq ""} { error "eco: port $name has no buffer" }
    }
    $iterm disconnect
    $iterm connect $net
    lappend touched [$net getName]
  }
  return $touched
}

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# each new cell starts at the mean of the nets that it joins, taken over
# their placed pins, until every new cell has a place
proc place_new_cells {created} {
  set pending [lmap inst $created {if {[$inst isPlaced]} continue else {set inst}}]
  set placed [dict create]
  for {set round 0} {$round < 50 && [llength $pending] > 0} {incr round} {
    set next {}
    set spots {}
    foreach inst $pending {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        set nx {}
        set ny {}
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} { continue }
          if {![$other_inst isPlaced] && ![dict exists $placed [$other_inst getName]]} { continue }
          set group [cell_group $inst]
          if {$group ne "" && [cell_group $other_inst] ne "" && [cell_group $other_inst] ne $group} { continue }
          lassign [inst_location $other_inst] x y
          lappend nx $x
          lappend ny $y
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} {
            lappend nx $x
            lappend ny $y
          }
        }
        if {[llength $nx] > 0} {
          lappend xs [mean $nx]
          lappend ys [mean $ny]
        }
      }
      if {[llength $xs] == 0} {
        lappend next $inst
      } else {
        lappend spots [list $inst [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
      }
    }
    foreach spot $spots {
      lassign $spot inst x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
    set pending $next
  }
  if {[llength $pending] > 0} { error "eco: [llength $pending] new cells have no placed neighbour" }
}

proc distance {a b} {
  lassign [inst_location $a] ax ay
  lassign [inst_location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The new clock gate takes the clk tree net near it whose arrival, with the
# gate's own delay, comes nearest the mean at the port registers, so that
# its registers count as port registers in the skew bar.
proc tap_clock_gate {gate_pattern gate_master port_pattern} {
  set block [ord::get_db_block]
  if {$gate_pattern eq ""} { return "" }
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match $gate_pattern [$inst getName]]} { set gate $inst }
  }
  if {$gate eq ""} { error "eco: no clock gate $gate_pattern" }

  # the gate drives its 32 flops with no tree below it
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  set port_pins [port_register_pins [get_ports $port_pattern] out]
  set merge_gates [lmap inst [$block getInsts] {
    if {$inst ne $gate && [string match ICG* [[$inst getMaster] getName]] && [string match u_merge.* [$inst getName]]} {
      set inst
    } else continue
  }]
  set candidates {}
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} { continue }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
    if {![reaches_clock_port $net clk]} { continue }
    if {[distance [$driver getInst] $gate] > 80 * [$block getDbUnitsPerMicron]} { continue }
    lappend candidates [list $net [[$driver getInst] getName]]
  }

  # the gate's own delay from the merge's gates, at each corner
  foreach corner [flow_corners] {
    set target($corner) [mean [arrivals $port_pins clk $corner]]
    set delays {}
    foreach inst $merge_gates {
      set in [clock_arrival [get_pins [$inst getName]/CLK] clk $corner]
      set out [clock_arrival [get_pins [$inst getName]/GCLK] clk $corner]
      if {$in ne "" && $out ne ""} { lappend delays [expr {$out - $in}] }
    }
    set gate_delay($corner) [mean $delays]
  }

  # the tap whose larger offset over the corners is least
  set best ""
  set best_miss 1e9
  foreach candidate $candidates {
    lassign $candidate net driver
    set miss 0.0
    foreach corner [flow_corners] {
      set arrival [clock_arrival [get_pins $driver/Y] clk $corner]
      if {$arrival eq ""} { set miss 1e9; break }
      set miss [expr {max($miss, abs($arrival + $gate_delay($corner) - $target($corner)))}]
    }
    if {$miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  if {$best eq ""} { error "eco: no clk tree net near [$gate getName]" }
  [$gate findITerm CLK] connect $best
  puts [format "change: %s tapped on %s of %d nets, expected %.1f ps from the port registers' mean at worst" \
    [$gate getName] [$best getName] [llength $candidates] $best_miss]
  foreach corner [flow_corners] {
    puts [format "change: %s gate delay %.1f ps, port registers' mean %.1f ps" $corner $gate_delay($corner) $target($corner)]
  }
  return $gate
}

# a net that buffers alone join to the clock port, with no gate between
proc reaches_clock_port {net port} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# new cells of one changed module, which take their places from each
# other and from release 1.1's cells alone
proc cell_group {inst} {
  if {![info exists ::synthesized_name([$inst getName])]} { return "" }
  set name [string map {\\ {}} $::synthesized_name([$inst getName])]
  foreach pattern $::groups {
    if {[string match $pattern $name]} { return $pattern }
  }
  return ""
}

# cells of a synthesized module start beside a register of release 1.1
proc anchor_cells {created anchors} {
  set block [ord::get_db_block]
  foreach {pattern anchor} $anchors {
    set inst [$block findInst $anchor]
    if {$inst eq "NULL"} { error "eco: no anchor $anchor" }
    set location [$inst getLocation]
    set count 0
    foreach cell $created {
      if {[string match $pattern [string map {\\ {}} $::synthesized_name([$cell getName])]]} {
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        incr count
      }
    }
    puts "change: $count cells of $pattern start at $anchor"
  }
}

# A group of new flops behind a chain neighbour gets a leaf buffer of its
# own, a copy of the neighbour's on the same parent net: 16 more flops on
# the neighbour's leaf took its clock slew to 67 ps at TT.
proc group_leaf {neighbour_name} {
  set block [ord::get_db_block]
  if {[info exists ::group_leaf($neighbour_name)]} { return $::group_leaf($neighbour_name) }
  set neighbour [$block findInst $neighbour_name]
  set leaf [[net_driver [[$neighbour findITerm CLK] getNet]] getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} { error "eco: $neighbour_name has no leaf buffer" }
  set number [array size ::group_leaf]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "eco12_clock_leaf_$number"]
  set net [odb::dbNet_create $block "eco12_clock_leaf_net_$number"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$neighbour getLocation]
  $buffer setPlacementStatus PLACED
  lappend ::leaf_buffers $buffer
  set ::group_leaf($neighbour_name) $net
  return $net
}

# each new leaf buffer goes to the middle of its flops
proc center_leaf_buffers {} {
  foreach buffer $::leaf_buffers {
    set xs {}
    set ys {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lassign [inst_location [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  }
}

# clock pins: behind a chain neighbour on a leaf of their own, otherwise as
# the cone says
proc connect_new_clocks {registers} {
  set block [ord::get_db_block]
  set ::leaf_buffers {}
  foreach register $registers {
    lassign $register name master_name pins clock
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL"} { continue }
    set key [$inst getName]
    if {[lindex $clock 0] eq "sibling" && [info exists ::chain_neighbour($key)]} {
      $iterm connect [group_leaf $::chain_neighbour($key)]
      continue
    }
    switch -- [lindex $clock 0] {
      sibling { $iterm connect [[[$block findInst [lindex $clock 1]] findITerm CLK] getNet] }
      new { $iterm connect [reference_net $clock] }
      default { error "eco: no clock for $name ($clock)" }
    }
  }
}

proc connect_scan_enables {created} {
  set flops [lmap inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $created $inst] < 0} {set inst} else continue
  }]
  foreach iterm $::scan_enable_pins {
    set inst [$iterm getInst]
    set nearest ""
    set best 1e12
    foreach flop $flops {
      set far [distance $flop $inst]
      if {$far < $best} {
        set nearest $flop
        set best $far
      }
    }
    $iterm connect [[$nearest findITerm SE] getNet]
  }
}

# Each group of new flops goes right behind a register of release 1.1 in
# its chain, lowest bit first. The chain files name what follows it.
proc read_chains {path} {
  set order {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match chain* $line]} { continue }
    lappend order [string map {\\ {}} [string trim $line]]
  }
  close $file
  return $order
}

proc chain_group {pattern} {
  set new {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^$pattern\$" [string map {\\ {}} [$inst getName]] -> bit]} { lappend new [list $bit $inst] }
  }
  if {[llength $new] == 0} { error "eco: no new flop matches $pattern" }
  return [lmap item [lsort -integer -index 0 $new] {lindex $item 1}]
}

# a new flop in a chain group is clocked from the net of the register ahead
proc chain_neighbours {inserts} {
  foreach {behind pattern} $inserts {
    foreach inst [chain_group $pattern] { set ::chain_neighbour([$inst getName]) $behind }
  }
}

proc insert_in_chains {inserts} {
  set block [ord::get_db_block]
  set order [read_chains $::env(START_CHAINS)]
  foreach {behind pattern} $inserts {
    set at [lsearch -exact $order $behind]
    if {$at < 0} { error "eco: $behind is in no chain" }
    set after [lindex $order [expr {$at + 1}]]
    set new [chain_group $pattern]

    # the hop into the next element: a flop's SI or a latch's D
    set next [$block findInst $after]
    if {$next eq "NULL"} { error "eco: $after, behind $behind, is not in the layout" }
    set next_pin [$next findITerm SI]
    if {$next_pin eq "NULL"} { set next_pin [$next findITerm D] }
    set hop [$next_pin getNet]
    $next_pin disconnect
    foreach inst $new {
      [$inst findITerm SI] connect $hop
      set hop [[$inst findITerm QN] getNet]
      if {$hop eq "NULL"} {
        set hop [odb::dbNet_create $block "[$inst getName]_QN"]
        [$inst findITerm QN] connect $hop
      }
    }
    $next_pin connect $hop
    puts "change: [llength $new] flops behind $behind, ahead of $after"
  }
}

# every cell of release 1.1 stays locked while new cells are placed,
# repaired and legalized, since the repair moved its neighbours otherwise
proc lock_start_cells {start_cells} {
  set block [ord::get_db_block]
  dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
  }
}

proc unlock_start_cells {start_cells} {
  set block [ord::get_db_block]
  dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $place 2] }
  }
}

# cells of release 1.1 moved, resized or gone
proc start_changes {start_cells} {
  set block [ord::get_db_block]
  set changes [dict create moved {} resized {} removed {}]
  dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      dict lappend changes removed $name
      continue
    }
    if {[$inst getLocation] ne [lindex $place 0] || [$inst getOrient] ne [lindex $place 1]} {
      dict lappend changes moved $name
    }
    if {[[$inst getMaster] getName] ne [lindex $place 3]} { dict lappend changes resized $name }
  }
  return $changes
}

# repair may buffer and size only what the change added or reads
proc protect_old_design {start_cells start_nets} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set touched [$net getName] 1 }
    }
  }
  set cells 0
  dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    $inst setDoNotTouch 1
    incr cells
  }
  set nets 0
  foreach name $start_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $touched $name] || [$net getSigType] ne "SIGNAL"} { continue }
    $net setDoNotTouch 1
    incr nets
  }
  puts "change: $cells cells and $nets nets of release 1.1 are not to be touched"
}

proc read_list {path} {
  set file [open $path]
  set items [split [string trim [read $file]] \n]
  close $file
  return $items
}

proc lock_cells {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
  }
}

proc unlock_cells {names start_cells} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [lindex [dict get $start_cells $name] 2] }
  }
}

# release 1.1's cells, and the nets between them alone, are not touched
proc protect_cells {names} {
  set block [ord::get_db_block]
  set release [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    $inst setDoNotTouch 1
    dict set release $name 1
  }
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set own 1
    foreach iterm [$net getITerms] {
      if {![dict exists $release [[$iterm getInst] getName]]} { set own 0; break }
    }
    if {$own} {
      $net setDoNotTouch 1
      incr nets
    }
  }
  puts "eco: [dict size $release] cells and $nets nets of release 1.1 are not to be touched"
}

# Tap the gate again from measured arrivals: the branch below the gate, as
# extracted, is added to each candidate tree net's arrival, and the net that
# brings the gate's registers nearest the clock's mean at both corners wins.
proc retap_clock_gate {gate_pattern} {
  set block [ord::get_db_block]
  if {$gate_pattern eq ""} { return }
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match $gate_pattern [$inst getName]]} { set gate $inst }
  }
  if {$gate eq ""} { error "eco: no clock gate $gate_pattern" }
  set tap [[$gate findITerm CLK] getNet]
  set tap_driver [[net_driver $tap] getInst]
  set gated [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {get_pins [[$iterm getInst] getName]/CLK} else continue
  }]
  set registers [register_clock_pins clk]
  foreach corner [flow_corners] {
    set center($corner) [mean [arrivals $registers clk $corner]]
    set branch($corner) [expr {[mean [arrivals $gated clk $corner]] \
      - [clock_arrival [get_pins [$tap_driver getName]/Y] clk $corner]}]
    puts [format "eco: %s gate registers %.1f ps from the mean of %.1f ps, branch %.1f ps, on %s" $corner \
      [expr {[mean [arrivals $gated clk $corner]] - $center($corner)}] $center($corner) $branch($corner) [$tap getName]]
  }

  set unit [$block getDbUnitsPerMicron]
  set best $tap
  set best_miss 1e9
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] && ![string match clock_spine* [$net getName]]} { continue }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
    if {![reaches_clock_port $net clk]} { continue }
    set near 0
    foreach iterm [$net getITerms] {
      if {[distance [$iterm getInst] $gate] <= 60 * $unit} { set near 1; break }
    }
    if {!$near} { continue }
    set miss 0.0
    foreach corner [flow_corners] {
      set arrival [clock_arrival [get_pins [[$driver getInst] getName]/Y] clk $corner]
      if {$arrival eq ""} { set miss 1e9; break }
      set miss [expr {max($miss, abs($arrival + $branch($corner) - $center($corner)))}]
    }
    if {$miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  if {$best ne $tap} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $best
  }
  puts [format "eco: %s tapped on %s, expected %.1f ps from the mean at worst" [$gate getName] [$best getName] $best_miss]
}

# new and touched nets that keep their limits are held from repair_design,
# and returned, so that only the violators are buffered
proc spare_limit_keepers {report start_nets} {
  set block [ord::get_db_block]
  set violating [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} { continue }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { continue }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} { dict set violating [$net getName] 1 }
  }
  close $file
  set spared {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $violating [$net getName]]} { continue }
    $net setDoNotTouch 1
    lappend spared $net
  }
  puts "change: [dict size $violating] nets break a limit, [llength $spared] others held from repair_design"
  return $spared
}
