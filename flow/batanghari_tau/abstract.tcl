source [file join [file dirname [info script]] setup.tcl]

read_db [stage_path 5_eco.odb]
write_abstract_lef -bloat_occupied_layers [stage_path $design.lef]
