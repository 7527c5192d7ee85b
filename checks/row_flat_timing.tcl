# Feedline row flat timing session

set start_time [clock seconds]
set release $::env(RELEASE)
set mode $::env(MODE)
set corner $::env(CORNER)
file mkdir $::env(OUT)
source [file join [file dirname [info script]] row_timing_groups.tcl]
record session flat $release $mode $corner
record input row_netlist $::env(ROW_NETLIST)
record input row_parasitics $::env(ROW_SPEF)

proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}

# Inputs: a missing one ends the session, except the row's parasitics, whose absence fails the check
# while the rest is still timed with the row's wires left out
foreach input {SLICE_NETLIST SLICE_SPEF ROW_NETLIST SDC_FILE BLOCK_SDC} {
  if {![file exists $::env($input)]} {
    fault "no [string tolower $input] $::env($input)"
    record end
    exit 1
  }
}
set row_spef $::env(ROW_SPEF)
if {![file exists $row_spef]} {
  fault "no row parasitics $row_spef, so the row's wires are left out of every figure"
  set row_spef ""
}

# Cells, both netlists and the parasitics of every slice and of the row
suppress_msg 1212
read_kit $corner
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
puts "flat: reading $::env(SLICE_NETLIST) and $::env(ROW_NETLIST)"
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(ROW_NETLIST)
link_design feedline_row
puts "flat: linked in [elapsed]"
for {set k 0} {$k < $slice_count} {incr k} {
  read_spef -path "g_slice\[$k\].u_discriminator" $::env(SLICE_SPEF)
}
puts "flat: read $slice_count slice parasitics $::env(SLICE_SPEF) in [elapsed]"
if {$row_spef ne ""} {
  read_spef $row_spef
  puts "flat: read row parasitics $row_spef"
}

# The row's constraints read the clock's arrival at each slice's clock pin. Flat, that pin is
# hierarchical and holds no arrival, so it is taken from the leaf pins that the pin feeds inside the
# slice, a few ps of the slice's wire later. Every slice's arrivals are read at the first request, since
# each new reference clock would make the timer search the whole design again.
proc leaf_arrival {pin property} {
  set net [get_nets [string map {[ \\[ ] \\]} [get_full_name $pin]]]
  set arrival ""
  foreach leaf [get_pins -of_objects $net] {
    if {![row_get_property $leaf is_hierarchical] && [row_get_property $leaf direction] eq "input"} {
      set value [row_get_property $leaf $property]
      set arrival [expr {$arrival eq "" ? $value : max($arrival, $value)}]
    }
  }
  if {$arrival eq ""} {
    error "no leaf pin behind [get_full_name $pin]"
  }
  return $arrival
}

rename ::get_property ::row_get_property
proc ::get_property {args} {
  lassign $args object property
  if {[llength $args] != 2 || ![string match arrival_* $property] || ![string match *_p_Pin $object]
      || ![row_get_property $object is_hierarchical]} {
    return [row_get_property {*}$args]
  }
  set key [list [get_full_name $object] $property]
  if {![info exists ::slice_arrivals]} {
    for {set k 0} {$k < $::slice_count} {incr k} {
      foreach clock {clk ring_clk} {
        set pin [get_pins "g_slice\\\[$k\\\].u_discriminator/$clock"]
        dict set ::slice_arrivals [list [get_full_name $pin] $property] [leaf_arrival $pin $property]
      }
    }
  }
  if {![dict exists $::slice_arrivals $key]} {
    dict set ::slice_arrivals $key [leaf_arrival $object $property]
  }
  return [dict get $::slice_arrivals $key]
}

# The constraints also time the whole design before each reference clock. Flat, each of those runs
# takes most of a minute, and the arrival query finds its own arrivals once the graph exists, so only
# the first one runs.
rename ::sta::worst_slack ::sta::row_worst_slack
proc ::sta::worst_slack {args} {
  if {[info exists ::row_timed]} {
    return 0
  }
  set ::row_timed 1
  return [::sta::row_worst_slack {*}$args]
}

# Row constraints of the level and mode, with the clocks propagated
set ::env(SLICE_RELEASE) $release
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
puts "flat: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
rename ::get_property {}
rename ::row_get_property ::get_property
rename ::sta::worst_slack {}
rename ::sta::row_worst_slack ::sta::worst_slack
puts "flat: constraints read in [elapsed]"

# The slices' own clock crossings, which the row's constraints leave out, get the bounds that the block's
# constraints give them, on the same register names under each slice's path. Without them the flat
# design would time the crossings as synchronous paths.
set handle [open $::env(BLOCK_SDC)]
set block_sdc [read $handle]
close $handle
set crossings [dict create]
foreach {- side patterns} [regexp -all -inline {set (core|ring)_crossing \[get_cells \{([^\}]*)\}\]} $block_sdc] {
  dict set crossings $side [string trim $patterns]
}
if {[dict size $crossings] != 2} {
  fault "no core and ring crossings found in $::env(BLOCK_SDC)"
} else {
  set core_period [get_property [get_clocks clk] period]
  set ring_period [get_property [get_clocks ring_clk] period]
  set bounded 0
  for {set k 0} {$k < $slice_count} {incr k} {
    foreach {side from period} [list core ring_clk $core_period ring clk $ring_period] {
      set cells {}
      foreach pattern [dict get $crossings $side] {
        set found [get_cells -quiet "g_slice\\\[$k\\\].u_discriminator/$pattern"]
        if {[llength $found] == 0} {
          fault "crossing cells $pattern match nothing in slice $k"
        }
        lappend cells {*}$found
      }
      if {[llength $cells]} {
        set_max_delay $period -ignore_clock_latency -from [get_clocks $from] -to $cells
        set_false_path -hold -from [get_clocks $from] -to $cells
        incr bounded [llength $cells]
      }
    }
  }
  puts "flat: slices' crossings bounded at $bounded registers"
}

# The slices' SRAMs have typical views only, derated as in the block
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Whole design, the slices' own paths included, as figures only: the slices signed their own paths off,
# and the check judges the paths that cross a slice's edge
foreach side {max min} {
  record worst all $side [ps [sta::worst_slack_cmd $side]]
}
puts "flat: timed in [elapsed]"

# Paths across the slices' edges: ports to slices, slices to ports, and the hops between neighbours
record_groups $mode 1
puts "flat: groups in [elapsed]"

# Clock arrival at every slice's clock pins, early and late, from the leaf pins behind each
foreach clock {clk ring_clk} {
  for {set k 0} {$k < $slice_count} {incr k} {
    set net [get_nets "g_slice\\\[$k\\\].u_discriminator/$clock"]
    set early ""
    set late ""
    foreach pin [get_pins -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        set early [expr {$early eq "" ? [get_property $pin arrival_min_rise] : min($early, [get_property $pin arrival_min_rise])}]
        set late [expr {$late eq "" ? [get_property $pin arrival_max_rise] : max($late, [get_property $pin arrival_max_rise])}]
      }
    }
    record clock_pin $clock $k [format %.1f $early] [format %.1f $late]
  }
}

# Clock arrival at the registers of each hop: the late arrival at every launching and capturing register
foreach {group out_bus in_bus} {ring_hop ring_out ring_in scan_hop scan_out scan_in} {
  for {set k 0} {$k < $slice_count - 1} {incr k} {
    set next [expr {$k + 1}]
    set launch [inside [get_fanin -to [slice_pins $k $out_bus] -flat -startpoints_only] $k]
    set capture [inside [get_fanout -from [slice_pins $next $in_bus] -flat -endpoints_only] $next]
    set capture_clocks {}
    foreach pin $capture {
      lappend capture_clocks {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
    }
    if {[llength $launch] == 0 || [llength $capture_clocks] == 0} {
      continue
    }
    set launch_times [lmap pin $launch {get_property $pin arrival_max_rise}]
    set capture_times [lmap pin $capture_clocks {get_property $pin arrival_max_rise}]
    record hop_clock $group $k [format %.1f [tcl::mathfunc::min {*}$launch_times]] \
      [format %.1f [tcl::mathfunc::max {*}$launch_times]] [format %.1f [tcl::mathfunc::min {*}$capture_times]] \
      [format %.1f [tcl::mathfunc::max {*}$capture_times]]
  }
}

record end
puts "flat: $release $mode $corner done in [elapsed]"
