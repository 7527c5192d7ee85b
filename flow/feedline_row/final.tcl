# Feedline row final stage

source $::env(FLOW_DIR)/lib/load.tcl
source $flow_dir/$design/views.tcl

read_row_views {SS FF}
read_db $results_dir/5_route.odb
set ::clock_tree_built 1

# Fill every gap in the margin's rows, and tie the fillers to the supplies
filler_placement $filler_masters
global_connect
require_supplies $power_net $ground_net

# Timing on the extracted wires
read_row_timing extracted
row_repair_constraints
report_stage 6_final

# Write the layout, and the netlist without the cells that have no function
save_stage 6_final
write_verilog -remove_cells $physical_masters $results_dir/6_final.v

# List the inputs of the GDS merge; the slice's own layout comes in per level
set merge [open $results_dir/6_final.merge w]
puts $merge "tech $klayout_tech"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $merge "lef $lef"
}
foreach gds $cell_gds {
  puts $merge "gds $gds"
}
puts $merge "empty $empty_cells"
close $merge
