set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/stage.tcl

set start [clock milliseconds]
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner [flow_corners]
if {[llength $corner] != 1} {
  error "flat timing: one corner a session, not '$corner'"
}

# inputs
foreach variable {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    error "flat timing: no $variable file '[expr {[info exists ::env($variable)] ? $::env($variable) : ""}]'"
  }
}
file mkdir $::env(RESULTS_DIR)

proc read_file {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

proc write_file {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# libraries of the corner, and the SRAM's single view
define_corners $corner
read_cell_libraries $platform $corner
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
read_cell_lefs $platform
read_lef $platform/lef/fakeram_256x128.lef

# read_spef -path finds no instance whose name holds brackets, as the
# generate block's g_tile[k].u_tile does. The top is therefore read from
# run-time copies of its netlist and SPEF in which each tile instance is
# named g_tile_k.u_tile, and every other name is left as it is.
set netlist [read_file $::env(TOP_NETLIST)]
set netlist_names {}
set spef_names {}
set tiles {}
foreach {line word} [regexp -all -inline -line {^\s*tau_tile\s+(\S+)\s} $netlist] {
  set name [string trimleft $word \\]
  regsub -all {\[([0-9]+)\]} $name {_\1} plain
  lappend tiles $plain
  if {$plain ne $name} {
    lappend netlist_names "$word " "\\$plain "
    lappend spef_names [string map {[ \\[ ] \\] . \\.} $name] [string map {. \\.} $plain]
  }
}
if {[llength $tiles] != 8} {
  error "flat timing: $::env(TOP_NETLIST) holds [llength $tiles] tau_tile instances, not 8"
}
set top_netlist [stage_path top.v]
set top_spef [stage_path top.spef]
write_file $top_netlist [string map $netlist_names $netlist]
unset netlist
write_file $top_spef [string map $spef_names [read_file $::env(TOP_SPEF)]]

# both levels as netlists
read_verilog $top_netlist
read_verilog $::env(TILE_NETLIST)
link_design -hier batanghari_tau

# parasitics, the tile's own SPEF for each of its instances
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# constraints after the tree, so that port budgets take their reference pins
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the SDC's set_load comes after the parasitics, and a load set so is not
# timed right until the SPEF is read again
read_spef $top_spef
file delete $top_netlist $top_spef

# annotation
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
write_file [stage_path annotation.rpt] $annotation
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: report_parasitic_annotation not understood:\n$annotation"
}

# a driver alone on its net has no wire to annotate (spare outputs of full
# adders and SRAM words, unused input bits), so only drivers with another pin
# on the net count, a tile pin included
set unloaded 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} { continue }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    error "flat timing: no pin or port $name of the annotation report"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {[llength $net] > 0} {
    foreach other [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      if {[get_full_name $other] ne [get_full_name $driver]} { incr loads }
    }
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
if {$unloaded + [llength $loaded] != $unannotated + $partial} {
  error "flat timing: the annotation report names [expr {$unloaded + [llength $loaded]}] drivers, not [expr {$unannotated + $partial}]"
}
write_file [stage_path unannotated_nets.rpt] [join $loaded \n]

# registers of each tile and of the top
set inside {}
foreach tile $tiles {
  dict set inside $tile {}
}
set top_registers {}
foreach cell [all_registers -cells] {
  set tile [lindex [split [get_full_name $cell] /] 0]
  if {[dict exists $inside $tile]} {
    dict lappend inside $tile $cell
  } else {
    lappend top_registers $cell
  }
}

proc worst_hold {filter} {
  set worst ""
  foreach path [find_timing_paths -path_delay min {*}$filter -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# hold inside each tile and across its edge, in and out
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set tile_rows {}
set worst {}
foreach tile $tiles {
  set own [dict get $inside $tile]
  set others $top_registers
  dict for {other cells} $inside {
    if {$other ne $tile} { lappend others {*}$cells }
  }
  set row [list $tile [llength $own]]
  foreach {group filter} [list \
      tiles [list -from $own -to $own] \
      boundary [list -from [concat $inputs $others] -to $own] \
      boundary [list -from $own -to [concat $others $outputs]]] {
    set slack [worst_hold $filter]
    lappend row $slack
    if {$slack ne "" && (![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0])} {
      dict set worst $group [list $slack $filter]
    }
  }
  lappend tile_rows $row
}
foreach group {tiles boundary} {
  set ${group}_hold ""
  if {[dict exists $worst $group]} {
    lassign [dict get $worst $group] ${group}_hold filter
    report_checks -path_delay min {*}$filter -format full_clock_expanded > [stage_path hold_$group.rpt]
  }
}

# whole block
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
foreach side {max min} {
  set misses($side) 0
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property $path slack] < 0} { incr misses($side) }
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [stage_path setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [stage_path hold.rpt]
report_checks -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1 > [stage_path setup_misses.rpt]
report_checks -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1 > [stage_path hold_misses.rpt]

# verdict
proc figure {value} {
  if {$value eq "" || abs($value) > 1e20} { return none }
  return [format %.1f $value]
}

set failures {}
foreach {name value} [list setup $setup hold $hold hold_tiles $tiles_hold hold_boundary $boundary_hold] {
  if {[figure $value] eq "none"} {
    lappend failures "no $name path"
  } elseif {$value < 0} {
    lappend failures [format "%s %.1f ps" $name $value]
  }
}
if {[llength $loaded] > 0} {
  lappend failures "[llength $loaded] unannotated nets"
}

set status [open /proc/self/status r]
regexp -line {^VmHWM:\s*([0-9]+) kB} [read $status] -> peak
close $status

set lines [list \
  [format "%-18s %s" mode $mode] \
  [format "%-18s %s" corner $corner] \
  [format "%-18s %s" setup_ps [figure $setup]] \
  [format "%-18s %.1f" setup_tns_ps $tns] \
  [format "%-18s %d" setup_misses $misses(max)] \
  [format "%-18s %s" hold_ps [figure $hold]] \
  [format "%-18s %d" hold_misses $misses(min)] \
  [format "%-18s %s" hold_tiles_ps [figure $tiles_hold]] \
  [format "%-18s %s" hold_boundary_ps [figure $boundary_hold]] \
  [format "%-18s %d" unannotated_nets [llength $loaded]] \
  [format "%-18s %d" unloaded_drivers $unloaded]]
foreach row $tile_rows {
  lassign $row tile registers internal into out
  lappend lines [format "%-18s %d registers, hold inside %s, in %s, out %s ps" \
    $tile $registers [figure $internal] [figure $into] [figure $out]]
}
foreach name [lrange $loaded 0 19] {
  lappend lines "unannotated net at $name"
}
lappend lines \
  [format "%-18s %.0f" run_s [expr {([clock milliseconds] - $start) / 1000.0}]] \
  [format "%-18s %.0f" peak_memory_mb [expr {$peak / 1024.0}]]
if {[llength $failures] == 0} {
  lappend lines "FLAT TIMING PASS $mode $corner"
} else {
  lappend lines "FLAT TIMING FAIL $mode $corner: [join $failures {, }]"
}
write_file [stage_path summary.txt] "[join $lines \n]\n"
puts [join $lines \n]
if {[llength $failures] > 0} {
  exit 1
}
