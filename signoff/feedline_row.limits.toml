# Feedline row: the specification's limits at the row of twelve 1.0 GHz slices

kind = "block"
kit = "asap7"
# No cell setting: the row's own netlist holds no logic, only the slices and buffers

[limits]
ir_drop_pct = 0.75                   # the row's half of the 1.5% static drop per rail that each slice leaves to the chip

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

# Port budgets stand in the row's constraints, counted from the slices' port registers as the block counts them

# Decisions to the QEC decoder, across the die
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
load_ff = 10.0

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput of the worst slice: one stride every 256/L cycles, L from 4 to 8
[[goal]]
figure = "bench_mac_lanes"
min = 4
max = 8

[[goal]]
figure = "stride_lane_cycles"
value = "bench_stride_cycles * bench_mac_lanes"
max = 256

# Latency of the worst slice: final beat to its decision word within one stride period plus 56 cycles
[[goal]]
figure = "latency_beyond_stride"
value = "bench_max_decision_latency_cycles - 256 / bench_mac_lanes"
max = 56

# Outline: twelve slice boxes of 29,488 um2 with their channels and margins
[[goal]]
figure = "die_area_um2"
max = 450000
