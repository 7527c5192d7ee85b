# Clock arrival at the port registers: the clock tree, and each clock's insertion delay at the port
# registers at SS and FF. The spread from the mean is printed as a report only; sign-off's clocks check
# judges the port registers' spread against its limit.

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source checks/pending.tcl
source checks/timing_session.tcl

set corners {SS FF}
set clock_ports {clk ring_clk}

# Timing session of one corner
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  read_layout $corner
  read_constraints 1
  read_wires $corner

  # Collect the registers that capture from an input port or launch to an output port, by clock.
  # Paths that start from no clock, such as the resets' into their synchronizers, are left out.
  set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  set registers [dict create]
  foreach {side options} [list input [list -from $inputs] output [list -to [all_outputs]]] {
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set pin [get_property $path [expr {$side eq "input" ? "endpoint" : "startpoint"}]]
      set clock [get_property $path [expr {$side eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
      set cell [get_cells -quiet -of_objects $pin]
      if {[get_property $path startpoint_clock] eq "" || $clock eq "" || [llength $cell] == 0} {
        continue
      }
      foreach cell_pin [get_pins -of_objects $cell] {
        if {[get_property $cell_pin is_register_clock]} {
          dict set registers [get_name $clock] [get_full_name $cell] $cell_pin
        }
      }
    }
  }

  # Print each clock's insertion delay at those registers: least, mean and most, and the widest
  # distance from the mean
  dict for {clock members} $registers {
    set latencies {}
    dict for {name clock_pin} $members {
      foreach vertex [$clock_pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
          lappend latencies [expr {[$path arrival] * 1e12}]
        }
      }
    }
    set count [llength $latencies]
    if {$count == 0} {
      puts "port_clock $clock [dict size $members] 0"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    set least [tcl::mathfunc::min {*}$latencies]
    set most [tcl::mathfunc::max {*}$latencies]
    set distance [expr {max($most - $mean, $mean - $least)}]
    puts [format "port_clock %s %d %d %.1f %.1f %.1f %.1f" $clock [dict size $members] $count $least $mean $most $distance]
  }
  exit 0
}

# Clock tree
puts "clock: reading $::env(DEF)"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set bare [clocks_without_tree $clock_ports]
judge port_clock [expr {[llength $bare] == 0}] "clock tree" \
  [expr {[llength $bare] ? "no clock tree on [join $bare {, }]" : "built on [join $clock_ports {, }]"}]
if {[llength $bare]} {
  finish "port clock"
}

# Insertion delay and spread at the port registers, one session a corner
set found [dict create]
set rows [run_corner_sessions $corners port_clock port_clock]
puts [format "clock: %-8s %-6s %9s %9s %9s %9s %9s" clock corner registers least mean most "from mean"]
foreach row $rows {
  lassign $row corner fields
  lassign $fields clock registers count least mean most distance
  dict set found $clock $corner $count
  if {$count == 0} {
    puts [format "clock: %-8s %-6s %9d %9s" $clock $corner $registers "no arrival"]
    continue
  }
  puts [format "clock: %-8s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock $corner $registers $least $mean $most $distance]
}
foreach clock $clock_ports {
  foreach corner $corners {
    set count [expr {[dict exists $found $clock $corner] ? [dict get $found $clock $corner] : 0}]
    judge port_clock [expr {$count > 0}] "$clock port registers at $corner" "$count with a propagated arrival"
  }
}
finish "port clock"
