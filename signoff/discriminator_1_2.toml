# Readout discriminator 1.2 sign-off, the power recovery: release 1.1's function in a layout of its own at 1.0 ns.
# The power table's mode, workload and window are in the locked limits.

include = "signoff/discriminator_1_2.limits.toml"
name = "discriminator_1_2"
design = "$build/discriminator_1_2/copy/design.json"

# make's build folder, and the routed layout after the ECO; -D layout=6_final reads the one before it
[vars]
build = "build"
layout = "7_eco"

[files]
synth = "$build/discriminator_1_2/1_synth/discriminator.v"
def = "$build/discriminator_1_2/$layout.def"
gds = "$build/discriminator_1_2/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
corners = ["SS", "FF"]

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
