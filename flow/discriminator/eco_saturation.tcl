# Release 1.1 ECO, saturation erasure on the routed 1.0 layout

source $::env(FLOW_DIR)/lib/load.tcl
source $::env(FLOW_DIR)/lib/eco_edit.tcl

read_views {SS FF}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_timing
time_scan_shift
source $::env(ECO_CONES)
file mkdir $results_dir/reports

set db [ord::get_db]
set block [ord::get_db_block]

# Note the starting cells and take the fill out, so that the fill that no new cell needs goes back as it was
set start_names [dict create]
set start_places [dict create]
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set start_names [$inst getName] $master
  dict set start_places [$inst getName] [$inst getLocation]
  if {$master in $filler_masters} {
    lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts "eco: [dict size $start_names] cells at the start, [llength $fill] of them fill"

set eco_net_state [net_state]
global_route -start_incremental

# Map the boundary of the cones onto the layout's nets
set net_map [dict create]
foreach {net source} $eco_boundary {
  switch [lindex $source 0] {
    cell {
      lassign $source kind cell pin
      dict set net_map $net [pin_net [require_inst $cell] $pin]
    }
    port {
      set bterm [$block findBTerm [lindex $source 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: port [lindex $source 1] is not in the layout"
      }
      dict set net_map $net [$bterm getNet]
    }
    net {
      set kept [$block findNet [lindex $source 1]]
      if {$kept eq "NULL"} {
        error "eco: kept net [lindex $source 1] is not in the layout"
      }
      dict set net_map $net $kept
    }
    new {
      # mapped when the register is added
    }
  }
}

# Add the new registers as scan flops beside a sibling on the same clock net, on the sibling's branch
# of the scan enable, and keep the file's registers and gates inside its fence
set file_group [$block findGroup accumulator_file]
set new_registers {}
set new_cells {}
set clock_nets [dict create]
foreach entry $eco_new_registers {
  lassign $entry name master sibling connections
  set twin [scan_twin $master]
  if {$twin eq ""} {
    error "eco: $master has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
  if {$flop eq "NULL"} {
    error "eco: cannot add register $name"
  }
  set sibling_inst [require_inst $sibling]
  set clock_net [[$sibling_inst findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock_net
  dict set clock_nets [$flop getName] [$clock_net getName]
  [$flop findITerm SE] connect [[$sibling_inst findITerm SE] getNet]
  dict set net_map [dict get $connections QN] [eco_net $block "eco_[dict get $connections QN]"]
  [$flop findITerm QN] connect [dict get $net_map [dict get $connections QN]]
  $flop setLocation {*}[$sibling_inst getLocation]
  $flop setPlacementStatus PLACED
  if {[string match u_accumulator_file.* $name]} {
    $file_group addInst $flop
  }
  lappend new_registers $flop
}

# Add the cone cells, with a net of their own for every net inside a cone
foreach entry $eco_cells {
  lassign $entry name layout_name master connections
  set cell [odb::dbInst_create $block [$db findMaster $master] $layout_name]
  if {$cell eq "NULL"} {
    error "eco: cannot add cell $layout_name of $master"
  }
  foreach {pin net} $connections {
    if {![dict exists $net_map $net]} {
      dict set net_map $net [eco_net $block "eco_$net"]
    }
    [$cell findITerm $pin] connect [dict get $net_map $net]
  }
  if {[string match u_accumulator_file.* $layout_name]} {
    $file_group addInst $cell
  }
  lappend new_cells $cell
}

# Feed the new registers
foreach entry $eco_new_registers {
  lassign $entry name master sibling connections
  [[require_inst $name] findITerm D] connect [dict get $net_map [dict get $connections D]]
}

# Move each changed register onto its new cone, and take out the gates that fed only its old input
set removed {}
foreach entry $eco_changed_registers {
  lassign $entry name data_net
  set iterm [[require_inst $name] findITerm D]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_map $data_net]
  foreach cell [remove_unread $old_net] {
    lappend removed $cell $name
  }
}
puts "eco: [llength $eco_new_registers] registers and [llength $eco_cells] cone cells added,\
  [llength $eco_changed_registers] registers moved onto new cones, [expr {[llength $removed] / 2}] unread cells removed"

# Place each cone cell at the mean of the placed cells that it connects to, then legalize the new cells alone
set new_insts [concat $new_registers $new_cells]
place_at_neighbours $new_cells
set held [hold_placement $new_insts]
detailed_placement
release_placement $held
check_placement

# Stitch each new flop into the core chain just ahead of the nearest chained flop
set stitched [stitch_nearest $new_registers $core_clock]
puts "eco: $stitched new flops stitched into the core chains"

# Hold every 1.0 cell as it is, so that repair touches only the ECO's own cells
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Keep the placed ECO for its picture
write_def $results_dir/8_eco_placed.def
set channel [open $results_dir/8_eco_cells.txt w]
puts $channel [join [lmap inst $new_insts {$inst getName}] \n]
close $channel

# Route the changed nets, and time them on global-route estimates with every net of the start on the
# start's sign-off parasitics, so that repair leaves alone the 1.0 ends that sign-off passed. A 1.0 net
# that gained a pin keeps its old parasitics, which miss the new branch.
destroy_changed_wires
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
}
puts [format "eco: setup slack %.1f ps at SS, hold slack %.1f ps at FF after the edits" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Mend slew, capacitance, setup and hold on the ECO's nets
repair_design
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
set held [hold_placement [eco_insts $start_names]]
detailed_placement
release_placement $held
check_placement
destroy_changed_wires
global_route -end_incremental
detailed_route -output_drc $results_dir/reports/8_eco_drc.rpt -droute_time_limit $route_time_limit

# Put the untouched fill back as it was, and fill the rest
set kept [restore_fill $fill]
filler_placement -prefix ECO_FILLER_ $filler_masters
global_connect
check_placement
require_supplies $power_net $ground_net
puts "eco: $kept of [llength $fill] fill cells put back"

# Record what the ECO changed against the start
write_changes $results_dir/reports/8_eco_changes.txt $start_names $removed $clock_nets

# Report
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 8_eco
save_stage 8_eco
write_verilog -remove_cells $physical_masters $results_dir/8_eco.v
