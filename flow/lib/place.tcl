# Placement stage

source $::env(FLOW_DIR)/lib/load.tcl

read_views
read_db $results_dir/2_floorplan.odb
read_timing
set_routing_layers -signal $signal_layers

# Spread the cells by wire length and timing
global_placement -timing_driven -density $place_density

# Add the spare cells where the settings ask for them, ahead of the scan chains that take their flops
if {[info exists spare_cluster]} {
  source $::env(FLOW_DIR)/lib/spares.tcl
  place_spares
}

# Scan chains by location, one clock domain at a time
set domains [scan_flops_by_clock]
foreach clock [dict keys $domains] {
  if {$clock ni [list $core_clock $ring_clock]} {
    error "place: [llength [dict get $domains $clock]] scan flops have no clock from $core_clock or $ring_clock"
  }
}
scan_stitch [dict get $domains $core_clock] $core_chains 0 $scan_enable_port \
  $synchronizer_first_stage_pattern $scan_column_width $scan_gate_master
scan_stitch [dict get $domains $ring_clock] $ring_chains $core_chains $scan_enable_port \
  $synchronizer_first_stage_pattern $scan_column_width $scan_gate_master

# Put a buffer on every port that meets logic: those that buffer_ports leaves out, since they are under
# case analysis or have no delay, and the scan outputs behind their gates. The clocks get theirs from the tree.
proc buffer_remaining_ports {master skip} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $skip || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|TIE)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $master -net [$net getName] -buffer_name port_buffer -net_name port_net
      incr count
    }
  }
  puts "place: $count more ports get a buffer"
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer_master
buffer_remaining_ports $port_buffer_master [list $core_clock $ring_clock]

# Buffer long and heavy nets, the scan enable's tree among them, then legalize
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# Repair setup on the placed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Tie the new cells to the supplies, then check what the stage leaves
global_connect
require_legal_macros {R0 MX MY R180}
require_supplies $power_net $ground_net
require_constrained

# Report
file mkdir $results_dir/reports
estimate_parasitics -placement
report_design_area
report_threshold_mix
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 20 > $results_dir/reports/3_place_paths.rpt
check_routability -report_file $results_dir/reports/3_place_congestion.rpt

# Write the netlist without the taps, which have no function
write_verilog -remove_cells [list $tap_master] $results_dir/3_place.v
save_stage 3_place
