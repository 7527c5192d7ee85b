# Timing views of one corner

source $::env(FLOW_DIR)/lib/views.tcl

set corner $::env(VIEWS_CORNER)
if {$corner ni $view_corners} {
  error "views: no corner $corner, only $view_corners"
}
read_views $corner
read_db $results_dir/$stage.odb

# Extract the routed wires and time them from the written file. The kit has one set of rules, so the
# slow corner's maximum, the fast corner's minimum and the typical wires are the same.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $handoff_dir/${design}_$corner.spef
write_spef $spef
read_spef $spef
puts "views: wrote $spef"

# Copy the functional constraints without the port drivers, since the timing model would count the
# clock port's driver into every arc
set sdc_dir $views_dir/constraints_$corner
file mkdir $sdc_dir
foreach source [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
  set channel [open $source]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[lsearch -regexp $kept {^[^#]*set_driving_cell}] >= 0} {
    error "views: $source sets a driving cell in a form that the copy can't leave out"
  }
  set channel [open $sdc_dir/[file tail $source] w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
set ::env(SDC_FILE) $sdc_dir/[file tail $::env(SDC_FILE)]

# Time the block with its clocks propagated
set ::clock_tree_built 1
read_timing
puts [format "views: %s setup slack %.2f ps, hold slack %.2f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the block as one Liberty cell
set liberty $handoff_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
puts "views: wrote $liberty"

# Time the same session on the sign-off's parasitics too, where a sign-off run left them, to show how far
# the two extractions differ
set signoff_spef $results_dir/signoff/full/parasitics/$corner.spef
if {[file exists $signoff_spef]} {
  read_spef $signoff_spef
  puts [format "views: %s on the sign-off's parasitics, setup slack %.2f ps, hold slack %.2f ps" $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
  puts "views: no sign-off parasitics in $signoff_spef, so the views' extraction is not compared"
}
