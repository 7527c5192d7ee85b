# Feedline row functional mode

# Clocks
if {![info exists clk_period_ps]} {
    set clk_period_ps 1000
}
create_clock -name clk -period $clk_period_ps [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_in*]

# Hold the scan outputs low: with scan_en at 0, each slice's output gate holds its scan_out low, which its
# timing view does not show
set_case_analysis 0 [get_ports scan_out*]

source [file join [file dirname [info script]] feedline_row_common.sdc]

# Streams and decisions of each slice
for {set k 0} {$k < $slice_count} {incr k} {
    set streams [get_ports [list "s_axis_tvalid\[$k\]" "s_axis_tlast\[$k\]"]]
    for {set bit [expr {256 * $k}]} {$bit < 256 * ($k + 1)} {incr bit} {
        lappend streams [get_ports "s_axis_tdata\[$bit\]"]
    }
    for {set bit [expr {4 * $k}]} {$bit < 4 * ($k + 1)} {incr bit} {
        lappend streams [get_ports "s_axis_tuser\[$bit\]"]
    }
    slice_input_budget $streams $k clk 350
    set decisions [get_ports [list "dec_valid\[$k\]" "dec_final\[$k\]"]]
    for {set bit [expr {72 * $k}]} {$bit < 72 * ($k + 1)} {incr bit} {
        lappend decisions [get_ports "dec_data\[$bit\]"]
    }
    slice_output_budget $decisions $k clk 500
}

# Ring ends, at the first and the last slice
slice_input_budget [get_ports ring_in*] 0 ring_clk 4500
slice_output_budget [get_ports ring_out*] [expr {$slice_count - 1}] ring_clk 4500

source [file join [file dirname [info script]] feedline_row_derates.sdc]
