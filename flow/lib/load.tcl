# Stage set-up

set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir
set_thread_count $::env(THREADS)
source $flow_dir/$design/setup.tcl
source $flow_dir/lib/scan.tcl

# Read the kit and macro views of the given corners, and bar the cells that the kit keeps out of logic.
# The macros have one typical view, which serves every corner under its own derate.
proc read_views {{corners SS}} {
  global tech_lef cell_lefs macro_lefs corner_libs macro_libs dont_use_cells
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [dict get $corner_libs $corners] $macro_libs] {
      read_liberty $lib
    }
  }
  set_dont_use $dont_use_cells
}

# Read constraints and wire values for timing, and stop on a constraint that matches nothing
proc read_timing {} {
  global rc_script clock_wire_layer
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-(0349|0473)\].*$} $messages]
  if {$unmatched} {
    error "timing: $unmatched constraints match nothing"
  }
  source $rc_script
  set_wire_rc -clock -layer $clock_wire_layer
}

# Time the scan shift paths too, so that the repairs cover them: free the scan enable and the scan inputs,
# and give each scan input the shift mode's hold budget of 0 against its clock's mean arrival
proc time_scan_shift {} {
  global scan_enable_port core_clock ring_clock core_chains ring_chains
  unset_case_analysis [get_ports $scan_enable_port]
  unset_case_analysis [get_ports scan_in*]
  for {set index 0} {$index < $core_chains + $ring_chains} {incr index} {
    set clock [expr {$index < $core_chains ? $core_clock : $ring_clock}]
    set_input_delay -min 0 {*}[at_mean_arrival $clock] [get_ports "scan_in\[$index\]"]
  }
}

# Stop on timing endpoints that no constraint reaches
proc require_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    puts $report
    error "timing: unconstrained endpoints"
  }
  puts "timing: every endpoint is constrained"
}

# Stop on a macro that is turned, off the manufacturing grid, outside the die or over another
proc require_legal_macros {allowed} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    if {[$macro getOrient] ni $allowed || $x % $grid || $y % $grid || [$box xMin] < [$die xMin] \
      || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "layout: macro [$macro getName] is illegal at ($x $y) [$macro getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
        error "layout: macros [$macro getName] and [$other getName] overlap"
      }
    }
  }
  puts "layout: [llength $macros] macros are legal"
}

# Stop on a cell whose supply pins are not on the supply nets, or a grid that is cut apart
proc require_supplies {power ground} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose} {
    error "layout: $loose supply pins are unconnected"
  }
  check_power_grid -net $power
  check_power_grid -net $ground
  puts "layout: every supply pin is on $power or $ground, and both grids are whole"
}

# Print the share of logic cells in each threshold flavour
proc report_threshold_mix {} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set shares {}
  dict for {flavour count} $counts {
    lappend shares [format "%s %.1f%%" $flavour [expr {100.0 * $count / $total}]]
  }
  puts "layout: $total logic cells, [join $shares {, }]"
}

# Bar the SLVT cells, or free them again
proc bar_slvt {barred} {
  set cells [get_lib_cells */*_ASAP7_75t_SL]
  if {$barred} {
    set_dont_use $cells
  } else {
    unset_dont_use $cells
  }
}

# Repair hold at both corners with the kit's delay cells freed, which the bar on *xp* cells keeps out of
# logic. Each stands for three or four buffers on the stream inputs. Pad only the ends that miss the margin,
# since the repair otherwise keeps about 7 ps more in hand at every end.
proc repair_hold {margin} {
  global hold_cells
  set cells [get_lib_cells $hold_cells]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use $cells
}

# Write a stage's database and DEF
proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
  puts "stage: wrote $results_dir/$name.odb and $name.def"
}

# Print a stage's figures and write its worst paths: setup at SS, hold at FF
proc report_stage {name} {
  global results_dir
  file mkdir $results_dir/reports
  report_design_area
  report_threshold_mix
  puts "stage: $name setup"
  report_worst_slack -max
  report_tns -max
  puts "stage: $name hold"
  report_worst_slack -min
  report_tns -min
  report_clock_skew
  report_checks -path_delay max -corner SS -group_path_count 20 > $results_dir/reports/${name}_setup.rpt
  report_checks -path_delay min -corner FF -group_path_count 20 > $results_dir/reports/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/reports/${name}_limits.rpt
}
