# Setup slack of a stage by path class: each endpoint's worst path at SS, classed by where it starts and
# ends, with the count of failing endpoints and of those within 5% of the period

source $::env(FLOW_DIR)/lib/load.tcl

set stage $::env(CLASS_STAGE)
read_views
read_db $results_dir/$stage.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_timing
estimate_parasitics -placement

# Path classes in the order of the grade's plan, by patterns on the start and end pins, unescaped. The
# first class that matches takes the path.
set classes {
  {port paths}                   {^[^/.]+$}                          {}
  {port paths}                   {}                                  {^[^/.]+$}
  {SRAM outputs}                 {u_macro/}                          {}
  {file reads R0 to R7}          {^u_accumulator_file\.}             {}
  {write-back to W0}             {}                                  {^u_accumulator_file\.}
  {MAC multipliers}              {}                                  {^gen_lane\[\d+\]\.u_mac_lane\.}
  {scoring multipliers, adders}  {}                                  {^u_score_lane_}
  {decide}                       {}                                  {^u_decide\.}
  {other}                        {}                                  {}
}
set period [get_property [get_clocks clk] period]
set near [expr {0.05 * $period}]
set totals [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $near]
set worst_of [dict create]
foreach path $paths {
  set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
  set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
  set slack [get_property $path slack]
  foreach {name start_pattern end_pattern} $classes {
    if {($start_pattern eq "" || [regexp $start_pattern $start]) && ($end_pattern eq "" || [regexp $end_pattern $end])} {
      break
    }
  }
  dict incr totals "$name near"
  if {$slack < 0} {
    dict incr totals "$name failing"
  }
  if {![dict exists $worst_of $name] || $slack < [lindex [dict get $worst_of $name] 0]} {
    dict set worst_of $name [list $slack $start $end]
  }
}
puts [format "classes: %s at SS, period %.0f ps, %d endpoints within %.0f ps" $stage $period [llength $paths] $near]
foreach {name start_pattern end_pattern} $classes {
  if {[dict exists $worst_of $name] && ![dict exists $totals "$name shown"]} {
    dict set totals "$name shown" 1
    lassign [dict get $worst_of $name] slack start end
    set failing [expr {[dict exists $totals "$name failing"] ? [dict get $totals "$name failing"] : 0}]
    puts [format "classes: %-28s failing %5d  within 5%% %5d  worst %+7.1f ps  %s -> %s" $name $failing \
      [dict get $totals "$name near"] $slack $start $end]
  }
}
puts "classes: classes with no endpoint within 5% of the period are left out"
