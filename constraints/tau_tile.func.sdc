create_clock -name clk -period 941 -waveform {0 470.5} [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: the scan muxes and the clock gates' test pins are held off
set_case_analysis 0 [get_ports scan_en]

# the top drives every tile input through a buffer of its own repair and
# captures every output in a flop about 50 um from the pin
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# each port is one wire between a flop of the top and a flop beside the pin,
# so each side gets half the period and the top's half also covers the skew
# between its tree and the tile's
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# candidate lanes and reset
set_input_delay {*}$core -max 470 [get_ports {cand_* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {cand_* rst_n}]

# configuration bus
set_input_delay {*}$core -max 470 [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]

# taus
set_output_delay {*}$core -max 470 [get_ports tau_*]
set_output_delay {*}$core -min 0 [get_ports tau_*]

# scan
set_input_delay {*}$core -max 470 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 470 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
