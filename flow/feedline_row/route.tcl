# Feedline row routing

source $::env(FLOW_DIR)/lib/load.tcl
source $flow_dir/$design/views.tcl

# Count the markers in a router report
proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

read_row_views {SS FF}
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
file mkdir $results_dir/reports

# Global routing on M2 to M7, the clock trunks on M5 to M7
set_routing_layers -signal $signal_layers -clock $trunk_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $results_dir/reports/5_route_congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $congestion_report
set overflow [violation_count $congestion_report]
puts "route: $overflow overflowing places after global routing"
if {$overflow > 0} {
  error "route: global routing overflows; see $congestion_report"
}

# Read the constraints on the global routes, with the scan hops timed and the port paths out of hold repair,
# as in the tree stage
read_row_timing global_routing
row_repair_constraints

# Repair what the global routes show
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_hold $routed_hold_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
global_connect
puts "route: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps on the global routes"

# Detailed routing
set drc_report $results_dir/reports/5_route_drc.rpt
detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit -verbose 1
set violations [violation_count $drc_report]
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
  save_stage 5_route_stopped
  error "route: $violations violations left; see $drc_report"
}

# Timing on the extracted wires, with the constraints read again on them
read_row_timing extracted
row_repair_constraints
report_stage 5_route
save_stage 5_route
