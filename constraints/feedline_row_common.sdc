# Feedline row constraints shared by the modes

# Clock margins
set setup_uncertainty {clk 30 ring_clk 200}
set hold_uncertainty {clk 8 ring_clk 8}
foreach clock {clk ring_clk} {
    set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
    set_clock_uncertainty -hold [dict get $hold_uncertainty $clock] [get_clocks $clock]
}

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports dec_*]

# Slices' clock insertion at this corner and release. The slices' port budgets count from the mean arrival of
# the clock at their port registers, which is the row's arrival at the slice's clock pin plus the slice's own
# insertion. A flow session, which holds both corners, takes the slow corner's.
source [file join [file dirname [info script]] feedline_row_insertion.tcl]
set row_corner SS
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set row_corner $::env(SIGNOFF_CORNER)
}
set insertion [dict get $slice_insertion $::env(SLICE_RELEASE) $row_corner]
set slice_count 12

set slice_reference_clocks {}

# Return the clock that slice k's port budgets count from: a virtual clock whose latency is the row's
# arrival at the slice's clock pin plus the slice's own insertion. The arrival is read before any derate
# is set, so that the budget starts from the nominal instant, as the demodulator and the decoder see it,
# and only the slice's side of each path carries the on-chip variation.
proc slice_reference_clock {k clock} {
    global insertion
    set name "${clock}_slice$k"
    if {[dict exists $::slice_reference_clocks $name]} {
        return $name
    }
    dict set ::slice_reference_clocks $name 1
    set pin [get_pins "g_slice\\\[$k\\\].u_discriminator/$clock"]
    set latency [dict get $insertion $clock]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        # Time the design first: a session that has not yet timed it has no graph for the arrival to read
        sta::worst_slack -max
        set latency [expr {$latency + [get_property $pin arrival_max_rise]}]
    }
    create_clock -name $name -period [get_property [get_clocks $clock] period]
    set_clock_latency $latency [get_clocks $name]
    set_clock_uncertainty -setup [dict get $::setup_uncertainty $clock] [get_clocks $name]
    set_clock_uncertainty -hold [dict get $::hold_uncertainty $clock] [get_clocks $name]
    return $name
}

# Give ports a budget counted from a slice's port registers: inputs arrive budget ps after them, outputs
# must be held until them and settle budget ps before the next edge
proc slice_input_budget {ports k clock budget} {
    set reference [slice_reference_clock $k $clock]
    set_input_delay -clock $reference -max $budget $ports
    set_input_delay -clock $reference -min 0 $ports
}

proc slice_output_budget {ports k clock budget} {
    set reference [slice_reference_clock $k $clock]
    set_output_delay -clock $reference -max $budget $ports
    set_output_delay -clock $reference -min 0 $ports
}

# Bound the reset inputs to one core period. They are asynchronous and reach only the first two stages of
# the slices' reset synchronizers, which release them on their own clocks.
set core_period [get_property [get_clocks clk] period]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n* ring_rst_n*}]

# Leave out their removal check, since the synchronizers release the resets
set_false_path -hold -from [get_ports {rst_n* ring_rst_n*}]
