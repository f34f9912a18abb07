set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/common/libraries.tcl

set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set source $::env(SOURCE)
set corner [flow_corners]
if {[llength $corner] != 1} {
  error "view timing: one corner a session, not '$corner'"
}
if {$source ni {layout model}} {
  error "view timing: SOURCE is layout or model, not '$source'"
}

# inputs
set inputs {SDC CONDITIONS}
if {$source eq "model"} {
  lappend inputs MODEL WRAPPER
} else {
  lappend inputs NETLIST SPEF
  if {$design eq "batanghari_tau"} {
    lappend inputs TILE_NETLIST TILE_SPEF
  }
}
foreach variable $inputs {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    error "view timing: no $variable file '[expr {[info exists ::env($variable)] ? $::env($variable) : ""}]'"
  }
}
set out_dir [file dirname $::env(RESULTS)]
file mkdir $out_dir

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

# libraries of the corner
define_corners $corner
read_cell_libraries $platform $corner
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib

# the model stands alone in a wrapper with the design's ports
set spef_reads {}
if {$source eq "model"} {
  read_liberty -corner $corner $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design ${design}_model
} elseif {$design eq "tau_tile"} {
  read_verilog $::env(NETLIST)
  link_design $design
  lappend spef_reads [list {} $::env(SPEF)]
} else {
  # read_spef -path finds no instance whose name holds brackets, so the
  # top is read from copies of its netlist and SPEF with each tile named
  # g_tile_k.u_tile in place of g_tile[k].u_tile
  set netlist [read_file $::env(NETLIST)]
  set netlist_map {}
  set spef_map {}
  set tiles {}
  foreach {line word} [regexp -all -inline -line {^\s*tau_tile\s+(\S+)\s} $netlist] {
    set name [string trimleft $word \\]
    regsub -all {\[([0-9]+)\]} $name {_\1} plain
    lappend tiles $plain
    if {$plain ne $name} {
      lappend netlist_map "$word " "\\$plain "
      lappend spef_map [string map {[ \\[ ] \\] . \\.} $name] [string map {. \\.} $plain]
    }
  }
  if {[llength $tiles] != 8} {
    error "view timing: $::env(NETLIST) holds [llength $tiles] tau_tile instances, not 8"
  }
  set top_netlist [file join $out_dir top.v]
  set top_spef [file join $out_dir top.spef]
  write_file $top_netlist [string map $netlist_map $netlist]
  unset netlist
  write_file $top_spef [string map $spef_map [read_file $::env(SPEF)]]
  read_verilog $top_netlist
  read_verilog $::env(TILE_NETLIST)
  link_design -hier $design
  lappend spef_reads [list {} $top_spef]
  foreach tile $tiles {
    lappend spef_reads [list $tile $::env(TILE_SPEF)]
  }
}

# constraints as the views read them, without input driving cells; port
# delays and exceptions are replaced by the delays of each measurement below,
# so the SDC's reference pins need no clock tree here
set dropped {set_driving_cell set_input_delay set_output_delay set_multicycle_path}
foreach command $dropped {
  rename $command sdc_$command
  proc $command {args} {}
}

# the SDC's input delays and clock uncertainty are kept for the free inputs
set sdc_input_delays {}
set sdc_uncertainties {}
proc set_input_delay {args} {
  lappend ::sdc_input_delays $args
}
rename set_clock_uncertainty sdc_set_clock_uncertainty
proc set_clock_uncertainty {args} {
  lappend ::sdc_uncertainties $args
  sdc_set_clock_uncertainty {*}$args
}

set ::clock_tree_built 0
read_sdc $::env(SDC)
foreach command [list {*}$dropped set_clock_uncertainty] {
  rename $command {}
  rename sdc_$command $command
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# inputs that the mode holds constant, timed here all the same
if {[info exists ::env(FREE_INPUTS)]} {
  foreach port $::env(FREE_INPUTS) {
    unset_case_analysis [get_ports $port]
  }
}

# the models leave out clock uncertainty, so requirements are read off the
# slack with none
set_clock_uncertainty 0 [all_clocks]

# input slews and output loads of one table point, set before the SPEF
# because a load set after it is not timed until the SPEF is read again
source $::env(CONDITIONS)

# parasitics
foreach read $spef_reads {
  lassign $read path file
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}
if {$design eq "batanghari_tau" && $source eq "layout"} {
  file delete $top_netlist $top_spef
}
set unannotated 0
set partial 0
if {$source eq "layout"} {
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    error "view timing: report_parasitic_annotation not understood:\n$annotation"
  }
}

# the clock pin of a register; a clock gate, whose output is a clock, is none
proc register_clock_pin {instance} {
  set clock_pin ""
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "output" && [get_property $pin is_clock]} {
      return ""
    }
    if {[get_property $pin is_register_clock]} {
      set clock_pin $pin
    }
  }
  return $clock_pin
}

proc figure {value} {
  return [format %.2f $value]
}

# setup and hold of each input at its register, with the input switching at
# the clock edge, and clock-to-output of each output, per clock and edge
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]
set lines {}
set registers {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock $data_outputs

  foreach port $data_inputs {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -${edge}_from $port -to $clock -path_delay $side -group_path_count 1]
        if {[llength $paths] == 0} { continue }
        set slack [get_property [lindex $paths 0] slack]
        set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
        lappend lines "$check $name $port_name $edge [figure $value]"
      }
    }
  }

  foreach port $data_outputs {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check side} {output_max max output_min min} {
        set paths [find_timing_paths -from $clock -${edge}_to $port -path_delay $side -group_path_count 1]
        if {[llength $paths] == 0} { continue }
        lappend lines "$check $name $port_name $edge [figure [get_property [lindex $paths 0] arrival]]"
      }
    }
  }

  # port registers, the first behind each input and the last before each
  # output; scan_en reaches every scan flop and is left out
  if {$source eq "layout"} {
    foreach port $data_inputs {
      set port_name [get_full_name $port]
      if {$port_name eq "scan_en"} { continue }
      foreach path [find_timing_paths -from $port -to $clock -path_delay max \
          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [register_clock_pin [get_property [get_property $path endpoint] instance]]
        if {$pin ne ""} {
          dict set registers [list $name input $port_name [get_full_name $pin]] 1
        }
      }
    }
    foreach port $data_outputs {
      set port_name [get_full_name $port]
      foreach path [find_timing_paths -from $clock -to $port -path_delay max \
          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [register_clock_pin [get_property [get_property $path startpoint] instance]]
        if {$pin ne ""} {
          dict set registers [list $name output $port_name [get_full_name $pin]] 1
        }
      }
    }
  }
}

# budgets of the free inputs as the SDC gives them; their reference register
# is picked again here, because at_mean_arrival picks none while the SDC is
# read without a clock tree
if {[info exists ::env(FREE_INPUTS)]} {
  if {[info commands at_mean_arrival] eq ""} {
    error "view timing: $::env(SDC) defines no at_mean_arrival"
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set uncertainty {setup {} hold {}}
    foreach call $sdc_uncertainties {
      set checks {setup hold}
      set values {}
      foreach word $call {
        switch -- $word {
          -setup { set checks setup }
          -hold { set checks hold }
          default { lappend values $word }
        }
      }
      if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
        error "view timing: set_clock_uncertainty $call not understood"
      }
      lassign $values value objects
      if {$name ni [lmap object $objects {get_name $object}]} { continue }
      foreach check $checks {
        dict set uncertainty $check $value
      }
    }
    if {[dict get $uncertainty setup] eq "" || [dict get $uncertainty hold] eq ""} {
      error "view timing: $::env(SDC) gives $name no setup and hold uncertainty"
    }
    lappend lines "clock $name [figure [get_property $clock period]]\
 [figure [sta::time_sta_ui [lindex [$clock waveform] 0]]]\
 [figure [dict get $uncertainty setup]] [figure [dict get $uncertainty hold]]"
  }

  foreach port $::env(FREE_INPUTS) {
    set delays {}
    set reference_clock ""
    foreach call $sdc_input_delays {
      set sides {max min}
      set clock ""
      set values {}
      for {set index 0} {$index < [llength $call]} {incr index} {
        set word [lindex $call $index]
        if {[string is double -strict $word]} {
          lappend values $word
          continue
        }
        switch -- $word {
          -clock { set clock [lindex $call [incr index]] }
          -reference_pin { incr index }
          -max { set sides max }
          -min { set sides min }
          -add_delay {}
          default {
            if {[string match -* $word]} {
              error "view timing: set_input_delay $call not understood"
            }
            lappend values $word
          }
        }
      }
      if {[llength $values] != 2} {
        error "view timing: set_input_delay $call not understood"
      }
      lassign $values value objects
      if {$port ni [lmap object $objects {get_full_name $object}]} { continue }
      set clock [get_name [get_clocks $clock]]
      if {$reference_clock ne "" && $clock ne $reference_clock} {
        error "view timing: $port has input delays on $reference_clock and on $clock"
      }
      set reference_clock $clock
      foreach side $sides {
        dict set delays $side $value
      }
    }
    if {![dict exists $delays max] || ![dict exists $delays min]} {
      error "view timing: $::env(SDC) gives $port no max and min input delay"
    }
    set reference [at_mean_arrival $reference_clock]
    if {![dict exists $reference -reference_pin]} {
      error "view timing: at_mean_arrival $reference_clock gives no reference pin"
    }
    set pin [dict get $reference -reference_pin]
    lappend lines "input_delay $port $reference_clock [figure [dict get $delays max]]\
 [figure [dict get $delays min]] [figure [get_property $pin arrival_max_rise]]\
 [figure [get_property $pin arrival_min_rise]] [get_full_name $pin]"
  }
}

# clock arrival at the port registers, late and early
foreach key [dict keys $registers] {
  set pin [get_pins [lindex $key 3]]
  lappend lines "latency [join $key] [figure [get_property $pin arrival_max_rise]]\
 [figure [get_property $pin arrival_min_rise]]"
}

lappend lines "source $source $design $corner" "unannotated $unannotated $partial"
lappend lines "done [llength $lines]"
write_file $::env(RESULTS) "[join $lines \n]\n"
puts "VIEW TIMING DONE $source of $design at $corner, [llength $lines] lines in $::env(RESULTS)"
