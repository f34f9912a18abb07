# Hold buffers beyond what the extracted wires need come out.
#
# The clock and route stages repair hold on estimated wires, and the repair
# also pads ends that already meet the hold margin narrowly. On release
# 1.4's extracted top, 2,087 of the 2,185 ends behind hold buffers kept 20
# to 70 ps of hold slack at FF against the margin of 10 ps, and its ECO
# stage's repair put 762 buffers in for 28 ends that missed. Here, after
# that repair, each run of hold buffers in series gives up as many buffers,
# from its load end, as the worst hold path through it leaves room for at
# every flow corner, less the margin and a guard. Timing is updated after
# each run, and runs nearer the loads go first, so a run upstream sees what
# those behind it took. Runs on paths between clk and axi_clk stay as they
# are. A net that a removal joins is timed here without the wire that
# routing will give it; only the stage's extraction and sign-off time it as
# routed.
#
# hold_recovery margin guard: returns the number of buffers removed

# a run: hold buffers in series, each driving only the next
proc hold_runs {} {
  set block [ord::get_db_block]
  set holds {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      dict set holds [$inst getName] $inst
    }
  }
  # the hold buffer that a hold buffer alone drives
  set next {}
  set has_previous {}
  dict for {name inst} $holds {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1} { continue }
    set load [[lindex $loads 0] getInst]
    if {[dict exists $holds [$load getName]]} {
      dict set next $name [$load getName]
      dict set has_previous [$load getName] 1
    }
  }
  set runs {}
  foreach name [lsort -dictionary [dict keys $holds]] {
    if {[dict exists $has_previous $name]} { continue }
    set run [list $name]
    while {[dict exists $next [lindex $run end]]} { lappend run [dict get $next [lindex $run end]] }
    lappend runs $run
  }
  return $runs
}

# the number of hold runs between a run's first buffer and the first driver
# that is not a hold buffer
proc hold_depth {name} {
  set depth 0
  set inst [[ord::get_db_block] findInst $name]
  while {$depth < 100} {
    set net [[$inst findITerm A] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^hold[0-9]+$} [$driver getName]]} { return $depth }
    set inst $driver
    incr depth
  }
  return $depth
}

# 1 if a hold path between two different clocks runs through the pin
proc crosses_clocks {pin} {
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {[get_name $from] eq [get_name $to]} { continue }
      if {[llength [find_timing_paths -path_delay min -from $from -through $pin -to $to]] > 0} { return 1 }
    }
  }
  return 0
}

proc hold_recovery {margin guard} {
  set runs [hold_runs]
  # runs nearer the loads first, so that each upstream run sees the slack
  # that the ones behind it left
  set ordered [lsort -integer -decreasing -index 0 [lmap run $runs {list [hold_depth [lindex $run 0]] $run}]]
  set removed 0
  set ::hold_recovery_crossing 0
  set corners [flow_corners]
  foreach item $ordered {
    set run [lindex $item 1]
    # Paths between clk and axi_clk keep their buffers: their hold slack
    # is the offset between the two clock pins that the chip may leave.
    if {[crosses_clocks [get_pins [lindex $run end]/Y]]} {
      incr ::hold_recovery_crossing [llength $run]
      continue
    }
    # per corner: the worst hold path through the run, and each buffer's
    # delay on it
    set spare {}
    set delays {}
    foreach corner $corners {
      # one path a path group: the worst of them
      set path ""
      foreach found [find_timing_paths -path_delay min -through [get_pins [lindex $run end]/Y] -corner $corner] {
        if {$path eq "" || [get_property $found slack] < [get_property $path slack]} { set path $found }
      }
      if {$path eq ""} { set spare {}; break }
      set times {}
      foreach point [get_property $path points] {
        dict set times [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set corner_delays {}
      foreach name $run {
        if {![dict exists $times $name/A] || ![dict exists $times $name/Y]} { set corner_delays {}; break }
        lappend corner_delays [expr {[dict get $times $name/Y] - [dict get $times $name/A]}]
      }
      if {[llength $corner_delays] == 0} { set spare {}; break }
      lappend spare [expr {[get_property $path slack] - $margin - $guard}]
      lappend delays $corner_delays
    }
    if {[llength $spare] != [llength $corners]} { continue }
    # buffers come off from the run's end while every corner keeps its spare
    set take {}
    for {set index [expr {[llength $run] - 1}]} {$index >= 0} {incr index -1} {
      set fits 1
      set after {}
      foreach left $spare corner_delays $delays {
        set rest [expr {$left - [lindex $corner_delays $index]}]
        if {$rest < 0} { set fits 0 }
        lappend after $rest
      }
      if {!$fits} { break }
      set spare $after
      lappend take [lindex $run $index]
    }
    if {[llength $take] > 0} {
      remove_buffers {*}$take
      foreach name $take {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} { incr removed }
      }
    }
  }
  return $removed
}
