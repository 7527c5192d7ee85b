# Scan port timing of one corner

source $::env(FLOW_DIR)/lib/views.tcl

set corner $::env(VIEWS_CORNER)
if {$corner ni $view_corners} {
  error "views: no corner $corner, only $view_corners"
}
read_views $corner
read_db $results_dir/$stage.odb

# Time the extraction that the functional model of this corner was written from
set spef $handoff_dir/${design}_$corner.spef
read_spef $spef
puts "views: read $spef"

# Read the shift mode's constraints as the functional session copied them, without the port drivers
set ::env(SDC_FILE) $views_dir/constraints_$corner/shift.sdc
if {![file exists $::env(SDC_FILE)]} {
  error "views: no $::env(SDC_FILE), which the functional session of $corner writes"
}
set ::clock_tree_built 1
read_timing
puts [format "views: %s shift setup slack %.2f ps, hold slack %.2f ps" $corner [sta::worst_slack -max] \
  [sta::worst_slack -min]]

# Write the scan inputs' and outputs' model with scan_en held at 1, as in shift
set shift_liberty $views_dir/${design}_${corner}_shift.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $shift_liberty
puts "views: wrote $shift_liberty"

# Free scan_en for arcs of its own, since held it has none. Only its pin is taken from this model, as
# the free enable also opens the capture paths and the gates in front of scan_out.
unset_case_analysis [get_ports $scan_enable_port]
set enable_liberty $views_dir/${design}_${corner}_scan_enable.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $enable_liberty
puts "views: wrote $enable_liberty"
