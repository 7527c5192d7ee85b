# Clock tree stage

source $::env(FLOW_DIR)/lib/load.tcl

# Return the driving pin of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Place a cell just outside the macro edge that holds a pin, level with the pin: a new one of the given
# master and name, or the given instance
proc place_buffer_beside {pin master_name name {inst ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq ""} {
    set inst [odb::dbInst_create $block $master $name]
  }
  set macro [[$pin getInst] getBBox]
  set box [$pin getBBox]
  set gap [expr {2 * [$block getDbUnitsPerMicron]}]
  if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
    set x [expr {[$macro xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $gap}]
  }
  set y [expr {min([$box yMin], [$macro yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  return $inst
}

# Return the clock nets that feed only tree cells and clock gates: the trunks
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  set todo {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend todo [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend todo [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend todo [[$inst findITerm GCLK] getNet]
      } else {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend trunks $net
    }
  }
  return $trunks
}

read_views {SS FF}
read_db $results_dir/3_place.odb
read_timing

# Trees by the design's clock plan
source $flow_dir/$design/clock.tcl

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_timing
time_scan_shift

# Tree figures at each corner
estimate_parasitics -placement
foreach corner {SS FF} {
  report_clock_latency -corner $corner
}
report_clock_skew
foreach entry $sram_buffers {
  set pin [lindex $entry 1]
  puts [format "clock: %s clock pin at %.1f ps" [[$pin getInst] getName] \
    [get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise]]
}
dict for {clock target} $insertion_targets {
  set mean [mean_clock_arrival $clock SS]
  puts [format "clock: %s mean arrival %.1f ps at SS, target %.0f ps" $clock $mean $target]
  if {$mean > $target} {
    puts "clock: WARNING $clock arrives later than its target"
  }
}

# Repair setup with the SLVT cells barred, and free them only for what is left
bar_slvt 1
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack -max] < 0} {
  bar_slvt 0
  repair_timing -setup -setup_margin $setup_margin
  bar_slvt 1
}

# Repair hold at both corners
repair_hold $hold_margin
detailed_placement
check_placement

# Tie the new cells to the supplies, then check what the stage leaves
global_connect
require_legal_macros {R0 MX MY R180}
require_supplies $power_net $ground_net

# Report
estimate_parasitics -placement
report_stage 4_cts

save_stage 4_cts
