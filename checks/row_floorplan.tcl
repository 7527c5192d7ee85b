# Feedline row floorplan check

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source [file join [file dirname [info script]] pending.tcl]

# Read a name without the escapes that the writers add
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Do two boxes in database units share some area
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Place a master's shape at an upright instance. A turned slice has no shape where its ports expect one.
proc placed_box {inst shape} {
  if {[$inst getOrient] ne "R0"} {
    return {}
  }
  lassign [$inst getOrigin] x y
  return [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Show at most a few items of a list
proc some {items} {
  if {[llength $items] == 0} {
    return "none"
  }
  set shown [join [lrange $items 0 4] {, }]
  return [expr {[llength $items] > 5 ? "$shown and [expr {[llength $items] - 5}] more" : $shown}]
}

# Is a point strictly inside a polygon given as x y pairs
proc inside_polygon {polygon x y} {
  set inside 0
  set count [expr {[llength $polygon] / 2}]
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    lassign [lrange $polygon [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
    lassign [lrange $polygon [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
    if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / double($yj - $yi) + $xi} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Read the outline's corners from the DEF's header, in database units
proc die_polygon {def} {
  set handle [open $def]
  set points ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
      break
    }
    if {[regexp {^\s*(COMPONENTS|PINS|NETS)\s} $line]} {
      break
    }
  }
  close $handle
  set corners [regexp -all -inline {[-0-9]+} $points]
  if {[llength $corners] == 4} {
    lassign $corners x0 y0 x1 y1
    set corners [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
  }
  return $corners
}

set def $::env(DEF)
set lef $::env(SLICE_LEF)
foreach input [list $def $lef] {
  if {![file exists $input]} {
    judge row_floorplan 0 "inputs" "no $input"
    finish "row floorplan"
  }
}
puts "row-floorplan: reading $def with $lef"
read_lef $tech_lef
foreach cell_lef $cell_lefs {
  read_lef $cell_lef
}
read_lef $lef
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Slice box and notch, from the abstract's M1 obstruction, which covers the L
set master [[ord::get_db] findMaster $slice_master]
set slice_width [$master getWidth]
set slice_height [$master getHeight]
set notch_x $slice_width
set notch_y $slice_height
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] ne "M1"} {
    continue
  }
  if {[$obstruction yMax] >= $slice_height} {
    set notch_x [expr {min($notch_x, [$obstruction xMax])}]
  } else {
    set notch_y [expr {min($notch_y, [$obstruction yMax])}]
  }
}
puts [format "row-floorplan: slice %.3f x %.3f um, notch %.3f x %.3f um from (%.3f %.3f)" [um $slice_width] \
  [um $slice_height] [um [expr {$slice_width - $notch_x}]] [um [expr {$slice_height - $notch_y}]] [um $notch_x] [um $notch_y]]

# Slices by name
set slices [dict create]
set strangers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  if {[regexp {^g_slice\[([0-9]+)\]\.u_discriminator$} [plain [$inst getName]] -> k] && $k < $slice_count} {
    dict set slices $k $inst
  } else {
    lappend strangers [plain [$inst getName]]
  }
}
judge row_floorplan_slices [expr {[dict size $slices] == $slice_count && [llength $strangers] == 0}] "slice count" \
  "[dict size $slices] of $slice_count slices named g_slice\[k\].u_discriminator, others: [some $strangers]"
if {[dict size $slices] != $slice_count} {
  puts "row-floorplan: stopping, since the other items need all $slice_count slices"
  finish "row floorplan"
}

# Orientation, order, pitch and south edges
set turned {}
set disorder {}
set pitches {}
set wrong_pitch {}
set south {}
for {set k 0} {$k < $slice_count} {incr k} {
  set inst [dict get $slices $k]
  lassign [$inst getLocation] x y
  dict set place $k [list $x $y]
  if {[$inst getOrient] ne "R0"} {
    lappend turned "slice $k [$inst getOrient]"
  }
  lappend south [um $y]
  if {$k > 0} {
    set step [expr {$x - [lindex [dict get $place [expr {$k - 1}]] 0]}]
    lappend pitches [um $step]
    if {$step <= $slice_width} {
      lappend disorder "slice $k at x [format %.3f [um $x]] not east of slice [expr {$k - 1}]"
    }
    if {$step != round($slice_pitch * $dbu)} {
      lappend wrong_pitch "slice [expr {$k - 1}] to $k: [format %.3f [um $step]] um"
    }
  }
}
judge row_floorplan_orientation [expr {[llength $turned] == 0}] "slices in R0" "turned: [some $turned]"
judge row_floorplan_order [expr {[llength $disorder] == 0}] "ring order" \
  "each slice east of the one before it, out of order: [some $disorder]"
judge row_floorplan_pitch [expr {[llength $wrong_pitch] == 0}] "equal pitch" \
  "pitch $slice_pitch um expected, others: [some $wrong_pitch]"
set south [lsort -unique -real $south]
judge row_floorplan_south [expr {[llength $south] == 1 && abs([lindex $south 0] - $south_margin) < 0.001}] \
  "south edges aligned" "south edges at [join $south {, }] um, expected $south_margin um"

# Channels: the one west of slice 0 from the outline's edge, the others between neighbours. Each must
# hold the slice's decision ports and the wires down to them.
set die [die_polygon $def]
set die_xs [lmap {x y} $die {set x}]
set die_west [tcl::mathfunc::min {*}$die_xs]
set die_east [tcl::mathfunc::max {*}$die_xs]
set decision_span [expr {73 * $decision_step + $decision_inset}]
set channels {}
set narrow {}
for {set k 0} {$k < $slice_count} {incr k} {
  set x [lindex [dict get $place $k] 0]
  set west [expr {$k == 0 ? $die_west : [lindex [dict get $place [expr {$k - 1}]] 0] + $slice_width}]
  set width [um [expr {$x - $west}]]
  set expected [expr {$k == 0 ? $first_slice_x : $slice_pitch - [um $slice_width]}]
  lappend channels [format %.3f $width]
  if {abs($width - $expected) > 0.001 || $width < $decision_span} {
    lappend narrow [format "west of slice %d %.3f um, expected %.3f" $k $width $expected]
  }
  dict set channel_west $k $west
}
set east_margin [um [expr {$die_east - [lindex [dict get $place [expr {$slice_count - 1}]] 0] - $slice_width}]]
judge row_floorplan_channels [expr {[llength $narrow] == 0 && $east_margin >= 0}] "channel widths" \
  [format "%s um, each at least the decision ports' %.2f um, east margin %.3f um, off: %s" \
    [join [lsort -unique $channels] { and }] $decision_span $east_margin [some $narrow]]

# Notch boxes in row coordinates, which must lie outside the outline
set notches {}
set notch_in_outline {}
for {set k 0} {$k < $slice_count} {incr k} {
  lassign [dict get $place $k] x y
  set box [list [expr {$x + $notch_x}] [expr {$y + $notch_y}] [expr {$x + $slice_width}] [expr {$y + $slice_height}]]
  lappend notches $box
  lassign $box x0 y0 x1 y1
  foreach {px py} [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {$x0 + 10}] [expr {$y0 + 10}] \
    [expr {$x1 - 10}] [expr {$y1 - 10}] [expr {$x0 + 10}] [expr {$y1 - 10}] [expr {$x1 - 10}] [expr {$y0 + 10}]] {
    if {[inside_polygon $die $px $py]} {
      lappend notch_in_outline "slice $k"
      break
    }
  }
}
judge row_floorplan_outline [expr {[llength $notch_in_outline] == 0}] "notches outside the outline" \
  "[expr {[llength $die] / 2}] outline corners, notches inside: [some $notch_in_outline]"

# Return the notch that a box overlaps, or -1
proc notch_of {box} {
  set k 0
  foreach notch $::notches {
    if {[overlaps $box $notch]} {
      return $k
    }
    incr k
  }
  return -1
}

# Notches clear of cells, fill, rows and wires
set low_notch [tcl::mathfunc::min {*}[lmap box $notches {lindex $box 1}]]
set cells_in_notch {}
foreach inst [$block getInsts] {
  set box [box_of [$inst getBBox]]
  if {[lindex $box 3] <= $low_notch || [[$inst getMaster] getName] eq $slice_master} {
    continue
  }
  set k [notch_of $box]
  if {$k >= 0} {
    lappend cells_in_notch "[plain [$inst getName]] ([[$inst getMaster] getName]) in notch $k"
  }
}
set rows_in_notch {}
foreach row [$block getRows] {
  set k [notch_of [box_of [$row getBBox]]]
  if {$k >= 0} {
    lappend rows_in_notch "[$row getName] in notch $k"
  }
}
set fill_in_notch {}
foreach fill [$block getFills] {
  set k [notch_of [box_of [$fill getRect]]]
  if {$k >= 0} {
    lappend fill_in_notch "fill on [[$fill getTechLayer] getName] in notch $k"
  }
}

# Stream pins of the row, which are the only shapes allowed to touch a notch face
set stream_shapes [dict create]
foreach bterm [$block getBTerms] {
  if {![string match s_axis_* [plain [$bterm getName]]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend stream_shapes [$bterm getNet] [list [[$box getTechLayer] getName] [box_of $box]]
    }
  }
}

# Is a shape of a net one that lies on the net's own stream pin
proc on_stream_pin {net layer box} {
  if {![dict exists $::stream_shapes $net]} {
    return 0
  }
  foreach item [dict get $::stream_shapes $net] {
    lassign $item pin_layer pin_box
    if {$pin_layer eq $layer && [overlaps $box $pin_box]} {
      return 1
    }
  }
  return 0
}

set wires_in_notch {}
set high_wires {}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wire_shapes 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]

  # Walk the routed wires and vias, each on its layer
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        incr wire_shapes
        set shape_layers {}
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          foreach via_box [$via getBoxes] {
            lappend shape_layers [$via_box getTechLayer]
          }
        } else {
          lappend shape_layers [$shape getTechLayer]
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach layer [lsort -unique $shape_layers] {
          if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level && !$supply} {
            lappend high_wires "[plain [$net getName]] on [$layer getName]"
          }
          set k [notch_of $box]
          if {$k >= 0 && ![on_stream_pin $net [$layer getName] $box]} {
            lappend wires_in_notch "[plain [$net getName]] on [$layer getName] in notch $k"
          }
        }
      }
    }
  }

  # Special wires: the supply grid, and any signal net made special
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layers {}
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        foreach via_box [$via getBoxes] {
          lappend layers [$via_box getTechLayer]
        }
      } else {
        lappend layers [$sbox getTechLayer]
      }
      set box [box_of $sbox]
      foreach layer [lsort -unique $layers] {
        if {!$supply && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
          lappend high_wires "[plain [$net getName]] special on [$layer getName]"
        }
        set k [notch_of $box]
        if {$k >= 0 && ![on_stream_pin $net [$layer getName] $box]} {
          lappend wires_in_notch "[plain [$net getName]] special on [$layer getName] in notch $k"
        }
      }
    }
  }
}
set wires_in_notch [lsort -unique $wires_in_notch]
puts "row-floorplan: $wire_shapes routed shapes walked"
judge row_floorplan_notch_cells [expr {[llength $cells_in_notch] == 0 && [llength $rows_in_notch] == 0}] \
  "notches clear of cells and rows" "cells: [some $cells_in_notch], rows: [some $rows_in_notch]"
judge row_floorplan_notch_fill [expr {[llength $fill_in_notch] == 0}] "notches clear of fill" [some $fill_in_notch]
judge row_floorplan_notch_wires [expr {[llength $wires_in_notch] == 0}] "notches clear of wires and vias" \
  "[llength $wires_in_notch] shapes: [some $wires_in_notch]"

# Ports: streams on their slice pins, every other signal port on the south edge on M5
set widths {s_axis_tdata 256 s_axis_tuser 4 s_axis_tvalid 1 s_axis_tlast 1}
set stream_ports 0
set stream_misplaced {}
set off_south {}
set misplaced {}
set supply_layers_seen {}
set supply_boxes {}
set middle [expr {($die_west + $die_east) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[box_of $box]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_layers_seen {*}[lmap box $boxes {lindex $box 0}]
    lappend supply_boxes {*}$boxes
    continue
  }
  if {[llength $boxes] == 0} {
    lappend misplaced "$name has no pin shape"
    continue
  }

  # Stream port: exactly the shapes of its slice's pin
  if {[regexp {^(s_axis_[a-z]+)(\[([0-9]+)\])?$} $name -> bus - index]} {
    incr stream_ports
    set width [dict get $widths $bus]
    set k [expr {$index / $width}]
    set pin [expr {$width == 1 ? $bus : "$bus\[[expr {$index % $width}]\]"}]
    set expected {}
    if {[dict exists $slices $k]} {
      set inst [dict get $slices $k]
      set mterm [$master findMTerm $pin]
      if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            lappend expected [list [[$shape getTechLayer] getName] {*}[placed_box $inst $shape]]
          }
        }
      }
    }
    if {[lsort $boxes] ne [lsort $expected] || [llength $expected] == 0} {
      lappend stream_misplaced "$name off slice $k's $pin"
    }
    continue
  }

  # Every other port on the south edge, on M5
  set xs {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {$layer ne "M5" || $y0 != 0} {
      lappend off_south "$name on $layer at y [format %.3f [um $y0]]"
    }
    lappend xs [expr {($x0 + $x1) / 2.0}]
  }
  set x [lindex $xs 0]

  # Where each group belongs along the edge
  set span {}
  if {[regexp {^dec_(data|valid|final)\[([0-9]+)\]$} $name -> field index]} {
    set k [expr {$field eq "data" ? $index / 72 : $index}]
    set span [list "slice $k's channel and west arm" [dict get $channel_west $k] \
      [expr {[lindex [dict get $place $k] 0] + $notch_x}]]
  } elseif {[regexp {^(rst_n|ring_rst_n)\[([0-9]+)\]$} $name -> - k]} {
    set span [list "slice $k" [dict get $channel_west $k] [expr {[lindex [dict get $place $k] 0] + $slice_width}]]
  } elseif {[regexp {^(ring_in|scan_in)\[} $name]} {
    set span [list "slice 0" $die_west [expr {[lindex [dict get $place 0] 0] + $slice_width}]]
  } elseif {[regexp {^(ring_out|scan_out)\[} $name]} {
    set last [expr {$slice_count - 1}]
    set span [list "slice $last" [dict get $channel_west $last] $die_east]
  } elseif {$name in {clk ring_clk scan_en scan_mode}} {
    set half [expr {0.1 * ($die_east - $die_west)}]
    set span [list "the middle" [expr {$middle - $half}] [expr {$middle + $half}]]
  }
  if {[llength $span] == 0} {
    lappend misplaced "$name is no port of the row's plan"
  } elseif {$x < [lindex $span 1] || $x > [lindex $span 2]} {
    lappend misplaced "$name at x [format %.3f [um $x]] not under [lindex $span 0]"
  }
}
judge row_floorplan_stream_pins [expr {$stream_ports == 12 * 262 && [llength $stream_misplaced] == 0}] \
  "stream ports on their slice pins" "$stream_ports ports, off their pin: [some $stream_misplaced]"
judge row_floorplan_south_pins [expr {[llength $off_south] == 0}] "other ports on the south edge on M5" \
  "off: [some $off_south]"
judge row_floorplan_pin_places [expr {[llength $misplaced] == 0}] "ports under their slices" \
  "decisions under their channel, resets under their slice, ring and scan ends under slices 0 and 11, clocks in the middle, misplaced: [some $misplaced]"
set supply_layers_seen [lsort -unique $supply_layers_seen]
judge row_floorplan_supply_pins [expr {$supply_layers_seen eq "M9"}] "supply pins on M9" \
  "supply pins on [expr {[llength $supply_layers_seen] ? $supply_layers_seen : "nothing"}]"

# Count one supply pin over each upright M9 supply strap of every slice, and no more
set slice_straps {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M9" && [$shape getDY] > [$shape getDX]} {
        dict for {k inst} $slices {
          set box [placed_box $inst $shape]
          lappend slice_straps [list [lindex $box 0] [lindex $box 2]]
        }
      }
    }
  }
}
set unmatched [llength $slice_straps]
foreach box $supply_boxes {
  lassign $box layer x0 y0 x1 y1
  foreach strap $slice_straps {
    lassign $strap sx0 sx1
    if {$layer eq "M9" && $x0 == $sx0 && $x1 == $sx1} {
      incr unmatched -1
      break
    }
  }
}
judge row_floorplan_supply_count [expr {[llength $supply_boxes] == [llength $slice_straps] && $unmatched == 0}] \
  "one supply pin over each slice strap" \
  "[llength $supply_boxes] supply pin shapes for [llength $slice_straps] slice straps, [expr {max($unmatched, 0)}] straps without a pin"

# Routing layers
judge row_floorplan_layers [expr {[llength $high_wires] == 0}] "signals on $top_signal_layer and below" \
  "[llength $high_wires] shapes above: [some [lsort -unique $high_wires]]"

finish "row floorplan"
