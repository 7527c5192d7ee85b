# Feedline row views

# Read the kit's and the slice's views of the given corners
proc read_row_views {corners} {
  global tech_lef cell_lefs macro_lefs corner_libs slice_libs dont_use_cells
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat [dict get $corner_libs $corner] [list [dict get $slice_libs $corner]]] {
      read_liberty {*}$corner_option $lib
    }
  }
  set_dont_use $dont_use_cells
}

# Find the slices by instance name, in ring order
proc row_slices {} {
  global slice_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      regexp {^g_slice\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> k
      lappend found [list $k $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Estimate the wires, then read the constraints, whose reference clocks read the slices' clock arrival
proc read_row_timing {{wires placement}} {
  global rc_script clock_wire_layer
  source $rc_script
  set_wire_rc -clock -layer $clock_wire_layer
  if {$wires eq "extracted"} {
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  } else {
    estimate_parasitics -$wires
  }
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  if {[regexp -all -line {^\[WARNING STA-(0349|0473)\].*$} $messages]} {
    error "timing: constraints match nothing"
  }
}

# Time the scan hops as well, and leave the port paths out of hold repair. The flow's budgets count from the
# slow corner's arrival, which would ask for hold at the fast corner that the ports' own corner does not;
# sign-off checks their hold at each corner alone, and the stream ports have no room for a cell anyway.
proc row_repair_constraints {} {
  global scan_enable_port
  unset_case_analysis [get_ports $scan_enable_port]
  unset_case_analysis [get_ports scan_in*]
  set_false_path -hold -from [get_clocks *_slice*]
  set_false_path -hold -to [get_clocks *_slice*]
}
