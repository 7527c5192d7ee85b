# Scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold scan shift on, with the resets bypassed and inactive, as the tester does
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# Core domain ports
set core_arrival [at_mean_arrival clk]
set core_inputs [get_ports {s_axis_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {dec_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max 4500 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 4500 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Ring domain ports
set ring_arrival [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in* scan_in[7]}]
set ring_outputs [get_ports {ring_out* scan_out[7]}]
set_input_delay {*}$ring_arrival -max 4500 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 4500 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs
