source [file join $::env(FLOW_DIR) batanghari_tau setup.tcl]

read_db [stage_path 7_repair.odb]
write_abstract_lef -bloat_occupied_layers [stage_path $design.lef]
