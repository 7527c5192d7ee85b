# Feedline row timing by port group

set slice_count 12
set results [open $::env(OUT)/session.tsv w]

# Write one result line, and show it as progress
proc record {args} {
  puts $::results [join $args \t]
  flush $::results
  puts "[lindex $args 0]: [join [lrange $args 1 end] { }]"
}

proc fault {text} {
  record fault $text
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc name {object} {
  return [get_full_name $object]
}

# Read the kit's cells at one corner. The clock gate's arcs are conditioned on ENA or SE being high, so
# OpenSTA passes no edge through a gate whose SE is held high in shift. Copies without that condition are
# written to the session's folder and read in their place, as sign-off does.
proc read_kit {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} $groups {
      set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
      if {$group eq "SEQ"} {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        set removed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
        if {$removed == 0} {
          fault "no clock gate condition found in $lib"
        }
        set lib $::env(OUT)/[file tail $lib]
        set handle [open $lib w]
        puts -nonewline $handle $text
        close $handle
      }
      read_liberty $lib
    }
  }
}

# Return the slice of a row port by its index, or an empty string
proc port_slice {port} {
  set widths {s_axis_tdata 256 s_axis_tuser 4 s_axis_tvalid 1 s_axis_tlast 1 dec_data 72 dec_valid 1 dec_final 1
    rst_n 1 ring_rst_n 1}
  if {[regexp {^([a-z_]+)\[([0-9]+)\]$} $port -> bus index] && [dict exists $widths $bus]} {
    return [expr {$index / [dict get $widths $bus]}]
  }
  if {[regexp {^(ring_in|scan_in)\[} $port]} {
    return 0
  }
  if {[regexp {^(ring_out|scan_out)\[} $port]} {
    return [expr {$::slice_count - 1}]
  }
  return ""
}

# Return the latest or earliest arrival at a pin, rise or fall
proc arrival {pin side} {
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  return [expr {$side eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

# Return the worst path end of each endpoint among the paths asked for
proc path_ends {side args} {
  return [find_timing_paths {*}$args -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
}

# Record the worst slack of a port group at each slice, for setup and hold. Inputs are found from their
# ports, outputs at them.
proc port_group {group direction pattern sides} {
  set ports [get_ports -quiet $pattern]
  foreach side $sides {
    set worst [dict create]
    if {[llength $ports]} {
      set option [expr {$direction eq "in" ? "-from" : "-to"}]
      foreach end [path_ends $side $option $ports] {
        set start [get_property $end startpoint]
        set port [name [expr {$direction eq "in" ? $start : [$end pin]}]]
        set k [port_slice $port]
        set slack [ps [$end slack]]
        if {![dict exists $worst $k] || $slack < [lindex [dict get $worst $k] 0]} {
          dict set worst $k [list $slack $start [$end pin]]
        }
      }
    }
    if {[dict size $worst] == 0} {
      record none $group all $side
    }
    # On the slices' timing views each path runs between a port and a slice pin, so the row's own wire
    # and buffer delay is the difference of the two arrivals
    foreach k [lsort -integer [dict keys $worst]] {
      lassign [dict get $worst $k] slack start end
      set delay ""
      if {!$::flat} {
        set delay [format %.1f [expr {[arrival $end $side] - [arrival $start $side]}]]
      }
      record slack $group $k $side $slack [name $start] [name $end] $delay
    }
  }
}

# Slice pins of one bus, in the netlist's hierarchy or on the slice's timing view
proc slice_pins {k bus} {
  return [get_pins -quiet "g_slice\\\[$k\\\].u_discriminator/$bus*"]
}

proc inside {pins k} {
  set prefix "g_slice\[$k\].u_discriminator/"
  set found {}
  foreach pin $pins {
    if {[string first $prefix [name $pin]] == 0} {
      lappend found $pin
    }
  }
  return $found
}

# Record the worst slack of the hops from each slice to the next on one bus. Flat, the hop runs from the
# registers behind slice k's outputs to those behind slice k + 1's inputs; on the slices' timing views
# it runs through slice k's output pins to slice k + 1's input pins.
proc hop_group {group out_bus in_bus sides flat} {
  for {set k 0} {$k < $::slice_count - 1} {incr k} {
    set next [expr {$k + 1}]
    set outputs [slice_pins $k $out_bus]
    set inputs [slice_pins $next $in_bus]
    if {[llength $outputs] == 0 || [llength $inputs] == 0} {
      fault "no $out_bus pins on slice $k or no $in_bus pins on slice $next"
      continue
    }
    if {$flat} {
      set launch [inside [get_fanin -to $outputs -flat -startpoints_only] $k]
      set capture [inside [get_fanout -from $inputs -flat -endpoints_only] $next]
      set query [list -from $launch -to $capture]
    } else {
      set launch $outputs
      set capture $inputs
      set query [list -through $outputs -to $inputs]
    }
    foreach side $sides {
      set worst {}
      if {[llength $launch] && [llength $capture]} {
        foreach end [path_ends $side {*}$query] {
          set slack [ps [$end slack]]
          if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
            set worst [list $slack [name [get_property $end startpoint]] [name [$end pin]]]
          }
        }
      }
      if {[llength $worst] == 0} {
        record none $group $k $side
      } else {
        record slack $group $k $side {*}$worst
      }
    }
  }
}

# Record every group of the mode
proc record_groups {mode flat} {
  set ::flat $flat
  set both {max min}
  port_group stream in s_axis_* $both
  port_group decisions out dec_* $both
  port_group ring_in in ring_in* $both
  port_group ring_out out ring_out* $both
  port_group scan_in in scan_in* $both
  port_group scan_out out scan_out* $both
  port_group resets in {rst_n* ring_rst_n*} max
  hop_group ring_hop ring_out ring_in $both $flat
  hop_group scan_hop scan_out scan_in $both $flat
}
