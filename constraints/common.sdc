# Constraints shared by the modes

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports dec_*]

# Ring bridge, ring to core
set core_period [get_property [get_clocks clk] period]
set core_crossing [get_cells {
    u_ring_bridge.request_synchronizer.first_stage*
    u_ring_bridge.request_data*
    u_ring_bridge.request_address*
    u_ring_bridge.request_select*
    u_ring_bridge.request_opcode*
}]

# Bound the request level and the request word to one core period. The word is held from before
# the level rises until the acknowledge returns, so the core copies it only after it has settled.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_crossing

# Leave out their hold check, since the clocks have no phase relation
set_false_path -hold -from [get_clocks ring_clk] -to $core_crossing

# Ring bridge, core to ring
set ring_period [get_property [get_clocks ring_clk] period]
set ring_crossing [get_cells {
    u_ring_bridge.acknowledge_synchronizer.first_stage*
    u_ring_agent.return_register*
}]

# Bound the acknowledge level and the return word to one ring period. The return word is loaded
# before the level rises and stays until the request falls, so the ring side reads a settled word.
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to $ring_crossing

# Leave out their hold check, since the clocks have no phase relation
set_false_path -hold -from [get_clocks clk] -to $ring_crossing

# Bound the reset inputs to one core period. They are asynchronous and reach only the first
# two stages of their reset synchronizers, which release them on their own clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Leave out their removal check, since the synchronizers release the resets
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
