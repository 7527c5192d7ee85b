# Detailed routing stage

source $::env(FLOW_DIR)/lib/load.tcl

# Count the violations in a report of the router's checker
proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

read_views {SS FF}
read_db $results_dir/5_1_grt.odb
set ::clock_tree_built 1
read_timing
time_scan_shift
file mkdir $results_dir/reports

# Route in detail, and stop a route that has not closed within the time limit
set drc_report $results_dir/reports/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit -verbose 1
puts "route: [violation_count $drc_report] violations after detailed routing"

# Repair what the extracted wires show, routing each round again
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  bar_slvt 1
  repair_routed_timing -setup_margin $setup_margin -hold_margin 0 \
    -extract_args [list -ext_model_file $rules] -route_args [list -droute_time_limit $route_time_limit]
}
global_connect

# Report
extract_parasitics -for_timing -ext_model_file $rules
report_stage 5_2_route

# Stop on violations that the route left, keeping the layout for a look under a name no later stage reads
detailed_route -check_only -output_drc $drc_report
set violations [violation_count $drc_report]
if {$violations > 0} {
  save_stage 5_2_route_stopped
  error "route: $violations violations left; see $drc_report"
}
save_stage 5_2_route
