create_clock -name clk -period 941 -waveform {0 470.5} [get_ports clk]

# axi_clk is divided by two from clk outside the block and rises with every
# second clk edge, so both clocks start at 0 and their crossings are timed as
# single-cycle paths
create_clock -name axi_clk -period 1882 -waveform {0 941} [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has a typical view only, so it is derated by 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# functional mode: the scan muxes and the clock gates' test pins are held off
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# region streams
set_input_delay {*}$core -max 380 [get_ports rgn*]
set_input_delay {*}$core -min 0 [get_ports rgn*]

# taus to the global trigger
set_output_delay {*}$core -max 400 [get_ports tau_*]
set_output_delay {*}$core -min 0 [get_ports tau_*]

# core reset
set_input_delay {*}$core -max 380 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# axi4-lite slave and its reset
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan
set_input_delay {*}$core -max 380 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
