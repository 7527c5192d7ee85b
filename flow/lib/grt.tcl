# Global routing stage

source $::env(FLOW_DIR)/lib/load.tcl

read_views {SS FF}
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_timing
time_scan_shift
file mkdir $results_dir/reports

# Route signals on the design's layers and clock trunks on theirs
set_routing_layers -signal $signal_layers -clock $trunk_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $results_dir/reports/5_1_grt_congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_iterations $congestion_iterations -congestion_report_file $congestion_report

# Count the overflowing places that the route left
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}
set overflow [overflow_count $congestion_report]
puts "route: $overflow overflowing places after global routing"

# Repair on the global routes, with the SLVT cells barred first, and route the changes again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
bar_slvt 1
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack -max] < 0} {
  bar_slvt 0
  repair_timing -setup -setup_margin $setup_margin
  bar_slvt 1
}
repair_hold $routed_hold_margin
detailed_placement
check_placement
file delete $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
set overflow [overflow_count $congestion_report]

# The incremental route spends fewer rounds on overflow than the first. Where it leaves more overflowing
# places than detailed routing may start from, route every net again with the first route's rounds.
if {$overflow > $route_start_overflow} {
  puts "route: $overflow overflowing places after the incremental route; routing every net again"
  file delete $congestion_report
  global_route -allow_congestion -congestion_iterations $congestion_iterations -congestion_report_file $congestion_report
  set overflow [overflow_count $congestion_report]
}
global_connect

# Antennas, which the kit's rules may leave nothing to do for
set antennas [check_antennas]
puts "route: $antennas antenna violations on the global routes"

# Report
estimate_parasitics -global_routing
report_stage 5_1_grt

# Stop here on overflow or a clock far from met, since detailed routing would not close. Keep the routes
# for a look under a name that no later stage reads.
set worst [sta::worst_slack -max]
set problems {}
if {$overflow > $route_start_overflow} {
  lappend problems "$overflow overflowing places; see $congestion_report"
}
if {$worst < $route_start_slack} {
  lappend problems [format "setup slack %.1f ps is under the %.1f ps that detailed routing starts from" $worst $route_start_slack]
}
if {[llength $problems]} {
  save_stage 5_1_grt_stopped
  error "route: [join $problems {, and }]"
}
puts [format "route: %d overflowing places and setup slack %.1f ps, ready for detailed routing" $overflow $worst]
save_stage 5_1_grt
