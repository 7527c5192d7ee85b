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

# Time the same session on the sign-off's parasitics, which the minimum periods below come from
set signoff_spef $results_dir/signoff/full/parasitics/$corner.spef
if {![file exists $signoff_spef]} {
  error "views: no sign-off parasitics in $signoff_spef; run the level's sign-off first"
}
read_spef $signoff_spef
puts [format "views: %s on the sign-off's parasitics, setup slack %.2f ps, hold slack %.2f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Set each clock pin's minimum period to the one that the sign-off's parasitics give. The model's own comes
# from the views' extraction, whose register paths at SS read 25 ps slower than the sign-off's: 805 ps for a
# 0.8 ns clock that signs off with 19.5 ps to spare, on which a level above would fail the slice.
sta::redirect_string_begin
report_clock_min_period
set periods [sta::redirect_string_end]
set channel [open $liberty]
set text [read $channel]
close $channel
foreach clock {clk ring_clk} {
  if {![regexp "(?n)^$clock period_min = (\\S+)" $periods -> period]} {
    error "views: no minimum period for $clock in: $periods"
  }
  set value [format %.5f $period]
  set pin_start [string first "pin(\"$clock\")" $text]
  set next_pin [string first "pin(" $text [expr {$pin_start + 1}]]
  set arc [string first "timing_type : minimum_period;" $text $pin_start]
  if {$pin_start < 0 || $arc < 0 || ($next_pin >= 0 && $arc > $next_pin)} {
    error "views: no minimum period arc on pin $clock in $liberty"
  }
  set position $arc
  foreach edge {rise fall} {
    set first [string first "values(\"" $text $position]
    set last [string first "\")" $text $first]
    set text [string replace $text [expr {$first + 8}] [expr {$last - 1}] $value]
    set position [expr {$first + 8}]
  }
  puts "views: $corner minimum period of $clock set to $value ps"
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel

