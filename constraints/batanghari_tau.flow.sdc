source [file join [file dirname [info script]] batanghari_tau.func.sdc]

# scan_en is left free in the flow, so that shift paths are timed and get
# hold repair along with the functional ones
unset_case_analysis [get_ports scan_en]

# scan_en itself is held at 0 in func and timed only at the 4 ns shift period
# with a 1000 ps input delay. Here it gets about that budget, four clk cycles
# or two axi_clk cycles after the same input delay, and keeps its hold check
# at the launch edge, so that its tree across the strip is not repaired as a
# 941 ps path.
set_input_delay {*}$core -max 1000 [get_ports scan_en]
set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 3 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks axi_clk]
set_multicycle_path -hold -end 1 -from [get_ports scan_en] -to [get_clocks axi_clk]
