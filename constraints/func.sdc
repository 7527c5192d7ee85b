# Functional mode

# Clocks. The core clock's period is 1000 ps, unless a grade's own file sets clk_period_ps before it
# reads this one.
if {![info exists clk_period_ps]} {
    set clk_period_ps 1000
}
create_clock -name clk -period $clk_period_ps [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold scan shift and the reset bypass off, as in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Hold the scan inputs low, since each comes from a neighbour's scan output, which scan_en gates
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# Integral stream from the abutting demodulator
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 350 [get_ports s_axis_*]
set_input_delay {*}$core_arrival -min 0 [get_ports s_axis_*]

# Decisions to the decoder across the die
set_output_delay {*}$core_arrival -max 500 [get_ports dec_*]
set_output_delay {*}$core_arrival -min 0 [get_ports dec_*]

# Register ring between neighbouring slices
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay {*}$ring_arrival -max 4500 [get_ports ring_in*]
set_input_delay {*}$ring_arrival -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_arrival -max 4500 [get_ports ring_out*]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out*]
