set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, the SRAM last
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}
flow_source $::env(SYNTH_WIRE_RC)

# barred cells and ties
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# the leakage price steers the share of SLVT cells
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# registers pair by name and polarity with the RTL for the equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# modules stay as groups of cells so that the flat netlist names them
set_keep_hierarchy -all -across

set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)

# the layout estimate times registers behind clock gates on axi_clk at the
# period of clk and then relaxes all of clk (FLOW-042), while the same edges
# given as a clock divided from clk are timed right
set source [open $::env(SYNTH_SDC)]
set constraints [read $source]
close $source
regsub -line {^create_clock -name axi_clk .*$} $constraints \
  {create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]} constraints
set sdc [file join $out [file tail $::env(SYNTH_SDC)]]
set target [open $sdc w]
puts -nonewline $target $constraints
close $target
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay as written
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "clock gates held: [llength $gates]"


synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v

# cells by instance: the first level, then the second
proc figure {figures key} {
  if {[dict exists $figures $key]} {
    return [dict get $figures $key]
  }
  return 0
}

set figures [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set path [lrange [split [string map {/ .} [get_full_name $cell]] .] 0 end-1]
  set groups [list total]
  if {[llength $path] >= 1} {
    lappend groups [lindex $path 0]
  }
  if {[llength $path] >= 2} {
    lappend groups [join [lrange $path 0 1] .]
  }
  set area [get_property $cell area]
  set kind logic
  if {$area eq ""} {
    set kind block
    set area 0.0
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[string match TIE* $master]} {
    set kind tie
  } elseif {[get_property $cell is_macro]} {
    set kind macro
  }
  foreach group $groups {
    dict incr figures $group,cells
    dict incr figures $group,$kind
    if {[string match DFF* $master]} {
      dict incr figures $group,registers
    }
    if {[string match *_SL $master]} {
      dict incr figures $group,slvt
    }
    dict set figures $group,area [expr {[figure $figures $group,area] + $area}]
    dict set figures $group,seen 1
  }
}

set summary [open $out/summary.txt w]
puts $summary [format "%-40s %8s %8s %8s %8s %6s %6s %10s %7s" instance cells logic buffers registers macros blocks area_um2 slvt_pct]
foreach key [lsort [dict keys $figures *,seen]] {
  set group [string range $key 0 end-5]
  set cells [dict get $figures $group,cells]
  puts $summary [format "%-40s %8d %8d %8d %8d %6d %6d %10.1f %7.1f" $group $cells \
    [figure $figures $group,logic] [figure $figures $group,buffer] \
    [figure $figures $group,registers] [figure $figures $group,macro] [figure $figures $group,block] \
    [dict get $figures $group,area] [expr {100.0 * [figure $figures $group,slvt] / $cells}]]
}
puts $summary "worst setup slack, ideal clocks: [worst_slack -max]"
close $summary
