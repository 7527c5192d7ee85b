# Discriminator timing ECO

source $::env(FLOW_DIR)/lib/load.tcl

read_views {SS FF}
read_db $results_dir/6_final.odb
set ::clock_tree_built 1
read_timing
time_scan_shift
file mkdir $results_dir/reports

# Time on the sign-off's parasitics where a run left them, or else on a fresh extraction
set rules $platform_dir/rcx_patterns.rules
set spef_dir [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
  puts "eco: timing on the sign-off's parasitics in $spef_dir"
} else {
  extract_parasitics -for_timing -ext_model_file $rules
  puts "eco: timing on extracted parasitics, since no sign-off parasitics were given"
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: setup slack %.1f ps at SS, hold slack %.1f ps at FF before the ECO" $setup_slack $hold_slack]

# Leave the layout as it is when nothing misses its margin
if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin} {
  puts "eco: nothing to mend"
  save_stage 7_eco
  write_verilog -remove_cells $physical_masters $results_dir/7_eco.v
  exit
}

# Note each net's pins and each cell's master and place, to find what the ECO touches
proc layout_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Take the fill out, so that the ECO's cells find room, and note the layout
remove_fillers
set before [layout_state]

# Mend setup, then hold, on the routed wires
global_route -start_incremental
if {$setup_slack < $eco_setup_margin} {
  bar_slvt 1
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_hold $eco_hold_margin
detailed_placement
check_placement

# Take the wires off every net whose pins changed or moved, and route those nets again
set touched 0
set after [layout_state]
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental
detailed_route -output_drc $results_dir/reports/7_eco_drc.rpt -droute_time_limit $route_time_limit

# Fill again and tie every new cell to the supplies
filler_placement $filler_masters
global_connect
check_placement
require_supplies $power_net $ground_net

# Report
extract_parasitics -for_timing -ext_model_file $rules
report_stage 7_eco
save_stage 7_eco
write_verilog -remove_cells $physical_masters $results_dir/7_eco.v
