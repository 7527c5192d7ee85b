# Feedline row clock trees and hold repair

source $::env(FLOW_DIR)/lib/load.tcl
source $flow_dir/$design/views.tcl

read_row_views {SS FF}
read_db $results_dir/3_place.odb
read_row_timing

# Build both trees to the slices' clock pins on M5 to M7, estimated as M5. The slices hold their own trees,
# so the row's trees only balance the twelve pins, which sets the skew across each ring and scan hop.
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -max_skew $tree_max_skew \
  -max_slew $tree_max_slew -distance_between_buffers $tree_buffer_distance -apply_ndr none

# Read the constraints again with the clocks propagated
set ::clock_tree_built 1
read_row_timing

row_repair_constraints

# Tree figures at each corner
estimate_parasitics -placement
foreach corner {SS FF} {
  report_clock_latency -corner $corner
}
report_clock_skew
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach inst [row_slices] {
    lappend arrivals [format %.1f [get_property [get_pins "[$inst getName]/$clock"] arrival_max_rise]]
  }
  puts "clock: $clock arrival at the slices' pins, slice 0 to 11: $arrivals"
}

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 0
repair_hold $hold_margin
detailed_placement

# Tie the new cells to the supplies, then check what the stage leaves
global_connect
require_legal_macros {R0}
require_supplies $power_net $ground_net

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
