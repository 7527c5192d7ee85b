# Feedline row sign-off: twelve release 2.1 slices on one ring and eight scan chains, at 1.25 GHz

include = "signoff/feedline_row_1250mhz.limits.toml"
name = "feedline_row_1250mhz"
design = "$build/feedline_row/design_2_1.json"

# The synthesized row holds the twelve slices and no logic of its own
cells = 12

# make's build folder
[vars]
build = "build"

# The row's layout, shared by both levels, merged with this release's slice layout
[files]
synth = "$build/feedline_row/1_synth/feedline_row.v"
def = "$build/feedline_row/6_final.def"
gds = "$build/feedline_row/feedline_row_1250mhz.gds"

# Modes, with the slices' release for their clock insertion
[[mode]]
name = "func"
sdc = ["constraints/feedline_row_1250mhz_func.sdc"]
corners = ["SS", "TT", "FF"]
vars = { SLICE_RELEASE = "2_1" }

[[mode]]
name = "shift"
sdc = ["constraints/feedline_row_shift.sdc"]
corners = ["SS", "FF"]
vars = { SLICE_RELEASE = "2_1" }

# The slice, a hardened block signed off at its own level. The router's abstract is the released one with
# its obstructions standing back from the pins (row/access_lef.py); pins, size and outline are the same.
[[macro]]
name = "discriminator"
lef = "$build/feedline_row/discriminator_access.lef"
gds = "$build/discriminator_2_1/handoff/discriminator.gds"
lib = { SS = "$build/discriminator_2_1/handoff/discriminator_SS.lib", TT = "$build/discriminator_2_1/handoff/discriminator_TT.lib", FF = "$build/discriminator_2_1/handoff/discriminator_FF.lib" }
report = "$build/discriminator_2_1/signoff/full/report.json"

# SRAM macros of the platform inside every slice, with the bench's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Power on the bench's sustained workload on all twelve streams
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Resets, one of each kind to each slice. Each goes straight to the slice's reset pin, and the reset
# synchronizers behind it lie inside the slice, where the row's check can't see them; the slice's own
# sign-off checks them.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["g_slice[*].u_discriminator.rst_n", "g_slice[*].u_discriminator.ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the slice's reset synchronizer in every domain that it resets"

# Port budgets of the specification, which the row's constraints count from each slice's port registers
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Each slice's reference clock, with its own clock's period and margins
[[timing.clock]]
name = ["clk_slice*"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_slice*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk_slice*"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

# A swapped slice or hop must fail the row's bench
[[fault]]
patch = "tests/faults/row_swapped_stream.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/row_swapped_hop.patch"
fails = "bench"
