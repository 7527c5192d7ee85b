# Readout discriminator: the specification's limits for the flat block

kind = "block"
kit = "asap7"
cells = 53000                        # twice the 26,500 placed cells of the frozen RTL at eight MAC lanes

[limits]
ir_drop_pct = 1.5                    # static drop per rail, the block's half of the 3%; the levels above share the other half

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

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

# Integral stream from the abutting demodulator
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

# Decisions to the QEC decoder, across the die
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10.0

# Register ring between neighbouring slices
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: one stride every 256/L cycles, L from 4 to 8
[[goal]]
figure = "bench_mac_lanes"
min = 4
max = 8

[[goal]]
figure = "stride_lane_cycles"
value = "bench_stride_cycles * bench_mac_lanes"
max = 256

# Latency: final beat to its decision word within one stride period plus 56 cycles
[[goal]]
figure = "latency_beyond_stride"
value = "bench_max_decision_latency_cycles - 256 / bench_mac_lanes"
max = 56

# Outline: an L of 54% starting utilization, (4,114 um2 of cells after scan + 7,022 um2 of SRAM) / 0.54,
# whose notch is about 30% of the bounding box
[[goal]]
figure = "die_area_um2"
max = 29500
