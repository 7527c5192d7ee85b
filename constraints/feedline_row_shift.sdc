# Feedline row scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold scan shift on, with the resets bypassed and inactive, as the tester does
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n*]
set_case_analysis 1 [get_ports ring_rst_n*]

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
    slice_input_budget $streams $k clk 4500
    set decisions [get_ports [list "dec_valid\[$k\]" "dec_final\[$k\]"]]
    for {set bit [expr {72 * $k}]} {$bit < 72 * ($k + 1)} {incr bit} {
        lappend decisions [get_ports "dec_data\[$bit\]"]
    }
    slice_output_budget $decisions $k clk 4500
}

# Scan chains 0 to 6 on clk, chain 7 and the ring on ring_clk, in at slice 0 and out at slice 11
set last [expr {$slice_count - 1}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
slice_input_budget $core_scan_in 0 clk 4500
slice_output_budget $core_scan_out $last clk 4500
slice_input_budget [get_ports {ring_in* scan_in[7]}] 0 ring_clk 4500
slice_output_budget [get_ports {ring_out* scan_out[7]}] $last ring_clk 4500

source [file join [file dirname [info script]] feedline_row_derates.sdc]
