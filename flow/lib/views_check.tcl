# Check of the hand-off views

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set design $::env(DESIGN)
set faults 0

# Count and print a fault
proc fault {message} {
  global faults
  incr faults
  puts "views: FAULT $message"
}

# Return 1 if a point lies inside a rectilinear polygon, by counting the upright edges to its right
proc point_inside {x y points} {
  set crossings 0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $x0 > $x && min($y0, $y1) <= $y && $y < max($y0, $y1)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

# Return 1 if a box lies in a rectilinear polygon: its centre inside, and no edge through its interior
proc box_inside {box points} {
  lassign $box left bottom right top
  if {![point_inside [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}] $points]} {
    return 0
  }
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $left < $x0 && $x0 < $right && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
      return 0
    }
    if {$y0 == $y1 && $bottom < $y0 && $y0 < $top && min($x0, $x1) < $right && max($x0, $x1) > $left} {
      return 0
    }
  }
  return 1
}

# Return a box's corners in database units
proc box_corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Ports of the top module
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design
set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
puts "views: $design has [dict size $ports] ports in $::env(VIEWS_NETLIST)"

# Outline of the layout, scaled from the DEF's units to the database's
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set channel [open $::env(VIEWS_DEF)]
set def_units $dbu
set outline {}
while {[gets $channel line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA (.*);} $line -> corners]} {
    set outline [lmap value [regexp -all -inline {\-?\d+} $corners] {expr {$value * $dbu / $def_units}}]
    break
  }
}
close $channel
set points {}
foreach {x y} $outline {
  lappend points [list $x $y]
}
if {[llength $points] < 6} {
  error "views: $::env(VIEWS_DEF) gives no L-shaped outline"
}
# Pins of the outline, which must be the ports
set channel [open $::env(VIEWS_DEF)]
set outline_pins [regexp -all -inline -line {^\s*- (\S+) \+ NET} [read $channel]]
close $channel
set outline_names {}
foreach {match name} $outline_pins {
  lappend outline_names [string map {\\ {}} $name]
}
foreach name [dict keys $ports] {
  if {$name ni $outline_names} {
    fault "the outline has no pin for port $name"
  }
}
puts "views: outline $::env(VIEWS_DEF) has [llength $outline_names] pins"

set xs [lmap point $points {lindex $point 0}]
set ys [lmap point $points {lindex $point 1}]
set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
puts "views: outline of [llength $points] corners in a box of [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"

# Read the abstract, taking any error of the reader as a fault
set lef $::env(VIEWS_LEF)
utl::teeStringBegin
set failed [catch {read_lef $lef} message]
set log [utl::teeStringEnd]
set master [[ord::get_db] findMaster $design]
if {$failed || [regexp {\[ERROR} $log] || $master eq "NULL"} {
  fault "$lef does not read as the macro $design: $message"
  puts "views: $faults faults"
  exit 1
}
puts "views: $lef reads as the macro $design, [llength [$master getMTerms]] pins"

# Size
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fault "the abstract is [$master getWidth] x [$master getHeight], not the bounding box $width x $height"
}

# Pins against ports, signal pins inside the L, supply pins on the top supply layer
set top_supply_layer [lindex $supply_layers end]
set pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {![llength $boxes]} {
    fault "pin $name has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne $top_supply_layer} {
        fault "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  dict set pins $name [$mterm getIoType]
  foreach box $boxes {
    if {![box_inside [box_corners $box] $points]} {
      fault "pin $name has a shape outside the L at ([join [lmap value [box_corners $box] {expr {$value / double($dbu)}}]])"
    }
  }
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    fault "the abstract has no pin for port $name"
  } elseif {[dict get $pins $name] ne $direction} {
    fault "pin $name is [dict get $pins $name], port $name is $direction"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    fault "the abstract's pin $name is no port"
  }
}
if {[llength $supplies] < 2} {
  fault "the abstract has supply pins {$supplies}, not a power and a ground pin"
}
puts "views: [dict size $pins] signal pins and supply pins {$supplies} compared with the ports"

# Obstructions on every routing layer up to the top supply layer, none of them over the notch
set layers [dict create]
set intruding [dict create]
foreach box [$master getObstructions] {
  set name [[$box getTechLayer] getName]
  dict incr layers $name
  if {![box_inside [box_corners $box] $points] && ![dict exists $intruding $name]} {
    dict set intruding $name [box_corners $box]
  }
}
dict for {name corners} $intruding {
  set microns [lmap value $corners {expr {$value / double($dbu)}}]
  fault "obstruction on $name at ([join $microns]) reaches into the notch"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $layers $name]} {
    fault "no obstruction on $name"
  }
  if {$name eq $top_supply_layer} {
    break
  }
}
puts "views: obstructions [join [lmap {name count} $layers {string cat $name " " $count}] {, }]"

# Liberty views: each reads, and its cell has every port in its direction
foreach liberty $::env(VIEWS_LIBS) {
  set library [file rootname [file tail $liberty]]
  if {[catch {read_liberty $liberty} message]} {
    fault "$liberty does not read: $message"
    continue
  }
  if {![llength [get_lib_cells -quiet $library/$design]]} {
    fault "$liberty has no cell $library/$design"
    continue
  }
  set missing 0
  dict for {name direction} $ports {
    set pin [get_lib_pins -quiet $library/$design/$name]
    if {![llength $pin]} {
      incr missing
      fault "$library/$design has no pin $name"
    } elseif {[get_property $pin direction] ne [string tolower $direction]} {
      fault "$library/$design pin $name is [get_property $pin direction], port $name is $direction"
    }
  }
  puts "views: $liberty has [expr {[dict size $ports] - $missing}] of [dict size $ports] ports"

  # Scan arcs: each chain's input and output against the chain's clock, the enable against both clocks
  set arcs [dict create]
  foreach arc_set [join [get_timing_edges -of_objects [get_lib_cells $library/$design]]] {
    set from [$arc_set from]
    if {$from ne "NULL"} {
      dict lappend arcs [get_name [$arc_set to]] [list [get_name $from] [$arc_set role]]
    }
  }
  set expected [dict create $scan_enable_port {}]
  foreach clock [list $core_clock $ring_clock] {
    dict lappend expected $scan_enable_port [list $clock setup] [list $clock hold]
  }
  for {set chain 0} {$chain < $core_chains + $ring_chains} {incr chain} {
    set clock [expr {$chain < $core_chains ? $core_clock : $ring_clock}]
    dict set expected "scan_in\[$chain\]" [list [list $clock setup] [list $clock hold]]
    dict set expected "scan_out\[$chain\]" [list [list $clock "Reg Clk to Q"]]
  }
  set role_names {setup setup hold hold {Reg Clk to Q} clock-to-output}
  set scan_faults $faults
  dict for {pin wanted} $expected {
    set found {}
    if {[dict exists $arcs $pin]} {
      set found [dict get $arcs $pin]
    }
    foreach arc $wanted {
      if {$arc ni $found} {
        lassign $arc clock role
        fault "$library/$design pin $pin has no [dict get $role_names $role] arc from $clock"
      }
    }
    set clocks [lmap arc $wanted {lindex $arc 0}]
    foreach arc [lsort -unique $found] {
      lassign $arc clock role
      if {$clock ni $clocks} {
        fault "$library/$design pin $pin has a $role arc from $clock, which is another chain's clock"
      }
    }
  }
  if {$faults == $scan_faults} {
    puts "views: $liberty times the [expr {$core_chains + $ring_chains}] scan chains and $scan_enable_port against their clocks"
  }
}

puts "views: $faults faults"
if {$faults} {
  exit 1
}
