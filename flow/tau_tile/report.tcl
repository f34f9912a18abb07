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
    puts $file [format "%-14s %.1f" setup_${corner}_ps [worst_slack -max -corner $corner]]
    puts $file [format "%-14s %.1f" tns_${corner}_ps [total_negative_slack -max -corner $corner]]
    puts $file [format "%-14s %.1f" hold_${corner}_ps [worst_slack -min -corner $corner]]
  }
  close $file
}
