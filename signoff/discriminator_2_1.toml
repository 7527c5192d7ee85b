# Readout discriminator 2.1 sign-off: the tone mask as a metal-only ECO on the grade's spare-cell base

include = "signoff/discriminator_1250mhz.limits.toml"
name = "discriminator_2_1"
design = "$build/discriminator_2_1/copy/design.json"

# make's build folder, and the ECO's routed layout
[vars]
build = "build"
layout = "8_mask"

[files]
synth = "$build/discriminator_2_1/1_synth/discriminator.v"
def = "$build/discriminator_2_1/$layout.def"
gds = "$build/discriminator_2_1/$layout.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_1250mhz.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
corners = ["SS", "FF"]

# The mask's own bench: mask patterns, a mask with flag erasures, writes at every cycle of a stride, read-back,
# each reset alone and both together with a mask set, and a random start. mask/bench_design.py lists the same
# runs for the simulator.
[[extra_bench]]
top = "mask_tb"
files = ["$build/discriminator_2_1/copy/tb/discriminator_model.sv", "$build/discriminator_2_1/copy/tb/ring_frames.sv", "$build/discriminator_2_1/copy/tb/discriminator_stimulus.sv", "mask/tb/mask_tb.sv"]
plusargs = ["+test=patterns", "+test=flags", "+test=write_sweep", "+test=registers", "+test=register_word", "+test=one_reset", "+test=both_resets", "+test=random_start +verilator+rand+reset+2"]
timescale = "1ns/1ps"

# SRAM macros of the platform, with the bench's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Ring bridge, levels
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_agent.request"]
to = ["u_ring_bridge.request_synchronizer.first_stage"]
reason = "the request level of the four-phase handshake, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.acknowledge_level"]
to = ["u_ring_bridge.acknowledge_synchronizer.first_stage"]
reason = "the acknowledge level of the four-phase handshake, held until the request falls"

# Ring bridge, words
[[crossing]]
scheme = "qualified"
from = ["u_ring_agent.request_header", "u_ring_agent.data_group*"]
to = ["u_ring_bridge.request_data", "u_ring_bridge.request_address", "u_ring_bridge.request_select", "u_ring_bridge.request_opcode"]
reason = "the request word is held while the request level is high, and the core copies it on the synchronized level"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.return_word"]
to = ["u_ring_agent.return_register"]
reason = "the return word is loaded before the acknowledge level rises and held until the request falls; the ring side loads it on the synchronized level"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every domain that it resets"

# Scan, stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and their chains stitched after placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Metal-only change of the spare base: the base's cells, fill, pins, outline, tree and ports stay. The new nets
# need M2 to M4, but the router rips up every net whose pins change, and some of the nets that gain a pin ran
# on M5 to M7, so the ECO may change M1 to M7 with V1 to V6 (the plan derives it). Every other layer is listed
# as one whose wires, vias and fill stay as they are: the grid's M8 and M9 among them.
[frozen]
start = "$build/discriminator_1250mhz_spares/7_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "ports"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]

# Only the nets whose pins the ECO changes are rerouted: its change list counts 130
[[goal]]
figure = "nets_rerouted"
max = 130
