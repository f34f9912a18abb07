if {[catch {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)

  # The kit's LEF gives the cut layers no resistance. Each takes the value
  # of the kit's wire model, as sign-off's extraction does.
  set model [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $model] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line all layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $model

  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
} error]} {
  puts "extract: $error"
  exit 1
}
puts "EXTRACT DONE"
