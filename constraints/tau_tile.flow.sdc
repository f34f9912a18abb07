source [file join [file dirname [info script]] tau_tile.func.sdc]

# scan_en is left free in the flow, so that shift paths are timed and get
# hold repair along with the functional ones
unset_case_analysis [get_ports scan_en]
