# Accumulator file region and port timing

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source checks/pending.tcl
source checks/timing_session.tcl

set corners {SS FF}
set read_ports 8
set clock_ports {clk ring_clk}

# Registers of the file, by their names in its RTL. Synthesis flattens the address registers of all
# read ports into one vector, port k holding the k-th group of bits.
set address_pattern {u_accumulator_file.address_register*}
set entry_pattern {u_accumulator_file.gen_entry*.value*}
set entry_pin_patterns {u_accumulator_file.gen_entry*.value*/D u_accumulator_file.gen_entry*.u_entry_gate.u_cell/ENA}

# Units whose registers start each write path. W1 carries the ring's entry writes, whose entry and data
# wait in the ring bridge's request registers and whose strobe comes from control and status. W0 takes
# every other register before the entries: the write-back's merge and the row timing behind it.
set ring_write_units {u_ring_bridge u_control_status}
set reset_units {u_core_reset}

# Timing session of one corner
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  read_layout $corner
  set bare_clocks [clocks_without_tree $clock_ports]

  # Read the constraints with every path exception held back, so that a first pass shows the paths
  # as no exception changes them
  set held {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups}
  set exceptions {}
  foreach command $held {
    rename ::$command ::held_$command
    proc ::$command {args} "lappend ::exceptions \[list $command \$args\]"
  }
  read_constraints [expr {[llength $bare_clocks] == 0}]
  foreach command $held {
    rename ::$command {}
    rename ::held_$command ::$command
  }
  set counts [dict create]
  foreach exception $exceptions {
    dict incr counts [lindex $exception 0]
  }
  puts "timing: [llength $exceptions] path exceptions held back for the first pass: $counts"
  read_wires $corner

  # Find the startpoints of the write paths and split them by port
  set entry_pins [get_pins $entry_pin_patterns]
  set sources [dict create W0 {} W1 {} reset {}]
  foreach pin [get_fanin -to $entry_pins -startpoints_only -flat -trace_arcs enabled] {
    set cell [get_cells -of_objects $pin]
    regexp {^([^./]+)} [get_full_name $cell] -> unit
    if {$unit in $reset_units} {
      dict lappend sources reset $cell
    } elseif {$unit in $ring_write_units} {
      dict lappend sources W1 $cell
    } elseif {$unit ne "u_accumulator_file"} {
      dict lappend sources W0 $cell
    }
  }
  dict for {group cells} $sources {
    puts "timing: $group starts from [llength [lsort -unique $cells]] registers"
  }

  # Split the address registers by read port
  set address_cells [get_cells $address_pattern]
  set port_width [expr {[llength $address_cells] / $read_ports}]
  set addresses [dict create]
  foreach cell $address_cells {
    regexp {address_register\[(\d+)\]} [get_full_name $cell] -> bit
    dict lappend addresses [expr {$bit / $port_width}] $cell
  }

  # Return the worst slack of each endpoint among the paths between two sets of pins or cells, and keep
  # each endpoint's pin by its name. Scan inputs are left out, since they time the shift path.
  proc endpoint_slacks {delay from {to {}}} {
    set options [list -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -from $from]
    if {[llength $to]} {
      lappend options -to $to
    }
    set slacks [dict create]
    foreach path [find_timing_paths {*}$options] {
      set pin [get_property $path endpoint]
      set endpoint [get_full_name $pin]
      if {[string match */SI $endpoint]} {
        continue
      }
      set ::endpoint_pins($endpoint) $pin
      set slack [get_property $path slack]
      if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
        dict set slacks $endpoint $slack
      }
    }
    return $slacks
  }

  # Return each port's endpoints and their slacks. A read port runs from its address register
  # through the decode and the multiplexer to its consumers, and from the entries through the same
  # multiplexer. A write port runs from its sources into the entries and their clock gates.
  set consumers [dict create]
  proc port_slacks {delay} {
    global read_ports addresses entry_pattern entry_pins sources consumers
    set ports [dict create]
    for {set port 0} {$port < $read_ports} {incr port} {
      set slacks [endpoint_slacks $delay [dict get $addresses $port]]
      if {![dict exists $consumers $port]} {
        dict set consumers $port [lmap endpoint [dict keys $slacks] {set ::endpoint_pins($endpoint)}]
      }
      if {[llength [dict get $consumers $port]]} {
        dict for {endpoint slack} [endpoint_slacks $delay [get_cells $entry_pattern] [dict get $consumers $port]] {
          if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
          }
        }
      }
      dict set ports R$port $slacks
    }
    foreach port {W0 W1} {
      set cells [lsort -unique [dict get $sources $port]]
      dict set ports $port [expr {[llength $cells] ? [endpoint_slacks $delay $cells $entry_pins] : {}}]
    }
    return $ports
  }

  # First pass without exceptions
  puts "timing: measuring the ports without exceptions"
  set bare [dict create max [port_slacks max] min [port_slacks min]]

  # Second pass with the constraints as written
  foreach exception $exceptions {
    lassign $exception command arguments
    $command {*}$arguments
  }
  puts "timing: measuring the ports with the [llength $exceptions] exceptions"
  set written [dict create max [port_slacks max] min [port_slacks min]]

  # Print each port's worst slack and the endpoints that an exception changed
  dict for {port slacks} [dict get $written max] {
    set hold_slacks [dict get $written min $port]
    set worst_setup [expr {[dict size $slacks] ? [tcl::mathfunc::min {*}[dict values $slacks]] : "none"}]
    set worst_hold [expr {[dict size $hold_slacks] ? [tcl::mathfunc::min {*}[dict values $hold_slacks]] : "none"}]
    set changed {}
    foreach delay {max min} {
      set before [dict get $bare $delay $port]
      set after [dict get $written $delay $port]
      dict for {endpoint slack} $before {
        if {![dict exists $after $endpoint] || abs($slack - [dict get $after $endpoint]) > 0.01} {
          lappend changed $endpoint
        }
      }
    }
    set changed [lsort -unique $changed]
    puts "file_port $port $worst_setup $worst_hold [dict size $slacks] [llength $changed] [lrange $changed 0 2]"
  }

  # Note the reset's paths into the entries, which belong to no port
  if {[llength [dict get $sources reset]]} {
    set reset_setup [endpoint_slacks max [lsort -unique [dict get $sources reset]] $entry_pins]
    set reset_hold [endpoint_slacks min [lsort -unique [dict get $sources reset]] $entry_pins]
    puts [format "timing: note: reset into the entries, setup %.1f ps, hold %.1f ps" \
      [tcl::mathfunc::min {*}[dict values $reset_setup]] [tcl::mathfunc::min {*}[dict values $reset_hold]]]
  }
  puts "file_port clocks [expr {[llength $bare_clocks] ? "ideal, no tree on $bare_clocks" : "propagated"}]"
  exit 0
}

# Region
puts "file: reading $::env(DEF)"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the file's cells: those named after it and those that joined its group
set file_cells {}
set regions {}
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" ? "NULL" : [$group getRegion]}]
  if {[regexp $file_instance_pattern [string map {\\ {}} [$inst getName]]]} {
    lappend file_cells $inst
    if {$region ne "NULL"} {
      lappend regions $region
    }
  } elseif {$region ne "NULL" && $region in $regions} {
    lappend file_cells $inst
  }
}
set regions [lsort -unique $regions]
set boxes [expr {[llength $regions] == 1 ? [[lindex $regions 0] getBoundaries] : {}}]
judge file_ports_fence [expr {[llength $boxes] == 1}] "file fence" \
  "[llength $file_cells] file cells, [llength $regions] fence region, [llength $boxes] fence box"

if {[llength $boxes] == 1} {
  set fence [lindex $boxes 0]
  set fence_area [expr {double([$fence getDX]) * [$fence getDY] / $dbu / $dbu}]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set share [expr {$fence_area / $row_area}]
  judge file_ports_share [expr {$share <= $file_share_max}] "fence share of the placeable area" \
    [format "fence (%.2f %.2f) to (%.2f %.2f) um, %.0f um2, %.1f%% of %.0f um2 of rows, at most %.0f%%" \
      [expr {[$fence xMin] / double($dbu)}] [expr {[$fence yMin] / double($dbu)}] \
      [expr {[$fence xMax] / double($dbu)}] [expr {[$fence yMax] / double($dbu)}] \
      $fence_area [expr {100 * $share}] $row_area [expr {100 * $file_share_max}]]

  # Count the file's cells outside the fence
  set outside {}
  set cell_area 0.0
  foreach inst $file_cells {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] \
      || [$box yMax] > [$fence yMax]} {
      lappend outside [$inst getName]
    }
  }
  judge file_ports_cells [expr {[llength $outside] == 0}] "file cells inside the fence" \
    [format "%d cells of %.0f um2 (%.0f%% of the fence), %d outside%s" [llength $file_cells] $cell_area \
      [expr {100 * $cell_area / $fence_area}] [llength $outside] \
      [expr {[llength $outside] ? ": [lrange $outside 0 2]" : ""}]]

  # Mark the bins of 5 um that hold file cells and count the groups of touching bins
  set bin [expr {5 * $dbu}]
  set occupied [dict create]
  foreach inst $file_cells {
    lassign [$inst getLocation] x y
    dict set occupied [list [expr {$x / $bin}] [expr {$y / $bin}]] 1
  }
  set groups 0
  set seen [dict create]
  foreach start [dict keys $occupied] {
    if {[dict exists $seen $start]} {
      continue
    }
    incr groups
    set todo [list $start]
    dict set seen $start 1
    while {[llength $todo]} {
      set todo [lassign $todo current]
      lassign $current column row
      foreach next [list [list [expr {$column + 1}] $row] [list [expr {$column - 1}] $row] \
        [list $column [expr {$row + 1}]] [list $column [expr {$row - 1}]]] {
        if {[dict exists $occupied $next] && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend todo $next
        }
      }
    }
  }
  judge file_ports_contiguous [expr {$groups == 1}] "file cells contiguous" \
    "[dict size $occupied] bins of 5 um hold file cells, connected groups: $groups"
}

# Port timing, one session a corner
set table [dict create]
foreach row [run_corner_sessions $corners file_port file_ports_timing] {
  lassign $row corner fields
  lassign $fields port setup hold endpoints changed
  if {$port eq "clocks"} {
    puts "file: $corner clocks [lrange $fields 1 end]"
    continue
  }
  dict set table $port $corner [list $setup $hold $endpoints $changed [lrange $fields 5 end]]
}

# Judge each port at every corner
puts [format "file: %-5s %10s %10s %10s %10s %9s" port "SS setup" "SS hold" "FF setup" "FF hold" endpoints]
foreach port {R0 R1 R2 R3 R4 R5 R6 R7 W0 W1} {
  set cells {}
  set setup_ok 1
  set hold_ok 1
  set exceptions_ok 1
  set changed_list {}
  set endpoints 0
  foreach corner $corners {
    if {![dict exists $table $port $corner]} {
      lappend cells "none" "none"
      set setup_ok 0
      set hold_ok 0
      continue
    }
    lassign [dict get $table $port $corner] setup hold endpoints changed examples
    lappend cells $setup $hold
    set setup_ok [expr {$setup_ok && $setup ne "none" && $setup >= 0}]
    set hold_ok [expr {$hold_ok && $hold ne "none" && $hold >= 0}]
    if {$changed > 0} {
      set exceptions_ok 0
      lappend changed_list "$corner: $changed endpoints, $examples"
    }
  }
  set cells [lmap value $cells {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}]
  puts [format "file: %-5s %10s %10s %10s %10s %9s" $port {*}$cells $endpoints]
  judge file_ports_setup $setup_ok "$port setup" "worst [lindex $cells 0] ps at SS, [lindex $cells 2] ps at FF"
  judge file_ports_hold $hold_ok "$port hold" "worst [lindex $cells 1] ps at SS, [lindex $cells 3] ps at FF"
  judge file_ports_exceptions $exceptions_ok "$port free of exceptions" \
    [expr {$exceptions_ok ? "no exception changes its $endpoints endpoints" : [join $changed_list {; }]}]
}
finish "file ports"
