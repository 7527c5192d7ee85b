# Timing views of one corner

source $::env(FLOW_DIR)/lib/views.tcl

set corner $::env(VIEWS_CORNER)
if {$corner ni $view_corners} {
  error "views: no corner $corner, only $view_corners"
}
read_views $corner
read_db $results_dir/$stage.odb

# Hand off the parasitics that the sign-off extracted from this layout and timed, as they are, and write
# every arc of the timing model from them
set signoff_spef $results_dir/signoff/full/parasitics/$corner.spef
if {![file exists $signoff_spef]} {
  error "views: no sign-off parasitics in $signoff_spef; run the level's sign-off first"
}
set spef $handoff_dir/${design}_$corner.spef
file copy -force $signoff_spef $spef
read_spef $spef
puts "views: wrote $spef, the sign-off's parasitics of $corner"

# Copy the constraints of both modes without the port drivers, since the timing model would count the
# clock port's driver into every arc
set sdc_dir $views_dir/constraints_$corner
file mkdir $sdc_dir
foreach source [glob -directory [file dirname $::env(SDC_FILE)] "{common,func*,shift}.sdc"] {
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

# Write the block as one Liberty cell. The scan ports' pins are replaced from the shift mode's model.
set liberty $views_dir/${design}_${corner}_func.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
puts "views: wrote $liberty"
