# Stage set-up

set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir
set_thread_count $::env(THREADS)
source $flow_dir/$design/setup.tcl
source $flow_dir/lib/scan.tcl

# Read the kit and macro views, and bar the cells that the kit keeps out of logic
proc read_views {} {
  global tech_lef cell_lefs macro_lefs slow_libs macro_libs dont_use_cells
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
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

# Write a stage's database and DEF
proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
  puts "stage: wrote $results_dir/$name.odb and $name.def"
}
