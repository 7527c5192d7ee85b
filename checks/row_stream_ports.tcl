# Feedline row stream port check

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source [file join [file dirname [info script]] pending.tcl]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc some {items} {
  if {[llength $items] == 0} {
    return "none"
  }
  set shown [join [lrange $items 0 4] {, }]
  return [expr {[llength $items] > 5 ? "$shown and [expr {[llength $items] - 5}] more" : $shown}]
}

# Check that every stream port's net holds the port and exactly its slice's input pin
proc check_streams {view} {
  set block [ord::get_db_block]
  set widths {s_axis_tdata 256 s_axis_tuser 4 s_axis_tvalid 1 s_axis_tlast 1}
  set ports 0
  set faults {}
  set wired 0
  foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    if {![regexp {^(s_axis_[a-z]+)(\[([0-9]+)\])?$} $name -> bus - index]} {
      continue
    }
    incr ports
    set width [dict get $widths $bus]
    set k [expr {$index / $width}]
    set pin [expr {$width == 1 ? $bus : "$bus\[[expr {$index % $width}]\]"}]
    set expected "g_slice\[$k\].u_discriminator/$pin"
    if {[$bterm getIoType] ne "INPUT"} {
      lappend faults "$name is no input"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      lappend faults "$name has no net"
      continue
    }

    # The net's other ends: no second port, no cell, one slice input pin
    set others {}
    foreach other [$net getBTerms] {
      if {$other ne $bterm} {
        lappend others "port [plain [$other getName]]"
      }
    }
    set slice_pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set label "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] getName] eq $::slice_master && [$iterm getIoType] eq "INPUT"} {
        lappend slice_pins $label
      } else {
        lappend others "[[$inst getMaster] getName] $label"
      }
    }
    if {[llength $slice_pins] == 0} {
      lappend faults "$name reaches no slice pin"
    } elseif {[llength $slice_pins] > 1 || [lindex $slice_pins 0] ne $expected} {
      lappend faults "$name reaches [join $slice_pins {, }], not $expected alone"
    }
    if {[llength $others]} {
      lappend faults "$name also reaches [join $others {, }]"
    }
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  judge row_stream_ports [expr {$ports == 12 * 262 && [llength $faults] == 0}] "stream ports in the $view" \
    "$ports of [expr {12 * 262}] ports, each on exactly one slice input pin and nothing else, faults: [some $faults]"
  if {$view eq "layout"} {
    puts "row-stream-ports: $wired stream nets hold routed wire"
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)

# Layout
if {![file exists $::env(DEF)]} {
  judge row_stream_ports 0 "stream ports in the layout" "no $::env(DEF)"
} else {
  puts "row-stream-ports: reading $::env(DEF)"
  read_def $::env(DEF)
  check_streams layout
  odb::dbChip_destroy [[ord::get_db] getChip]
}

# Netlist
if {![file exists $::env(NETLIST)]} {
  judge row_stream_ports 0 "stream ports in the netlist" "no $::env(NETLIST)"
} else {
  puts "row-stream-ports: reading $::env(NETLIST)"
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  check_streams netlist
}

finish "row stream ports"
