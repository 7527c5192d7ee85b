# Final stage

source $::env(FLOW_DIR)/lib/load.tcl

read_views {SS FF}
read_db $results_dir/5_2_route.odb
set ::clock_tree_built 1
read_timing

# Fill every gap in the rows, and tie the fillers to the supplies
filler_placement $filler_masters
global_connect
check_placement
require_supplies $power_net $ground_net

# Timing on the extracted wires
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
report_stage 6_final

# Write the layout, and the netlist without the cells that have no function
save_stage 6_final
write_verilog -remove_cells $physical_masters $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_physical.v

# List the inputs of the GDS merge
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
