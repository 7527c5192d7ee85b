# Abstract of the block

source $::env(FLOW_DIR)/lib/views.tcl

# Return the edges of a rectilinear outline, given by its corner points, each as {axis place low high}.
# An edge on axis x stands at x = place and runs from y = low to y = high.
proc outline_edges {points} {
  set edges {}
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    if {$x0 == $x1} {
      lappend edges [list x $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } else {
      lappend edges [list y $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    }
  }
  return $edges
}

# Return the area inside an outline as a polygon set, one band between each pair of corner heights
proc outline_set {edges} {
  set heights {}
  foreach edge $edges {
    lassign $edge axis place
    if {$axis eq "y"} {
      lappend heights $place
    }
  }
  set heights [lsort -integer -unique $heights]
  set bands {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set crossings {}
    foreach edge $edges {
      lassign $edge axis place low high
      if {$axis eq "x" && $low <= $bottom && $high >= $top} {
        lappend crossings $place
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend bands [odb::newSetFromRect $left $bottom $right $top]
    }
  }
  return [odb::orSets $bands]
}

# Return the area of a polygon set in square database units
proc set_area {shapes} {
  set area 0
  foreach rect [odb::getRectangles $shapes] {
    incr area [expr {wide([$rect dx]) * [$rect dy]}]
  }
  return $area
}

# Return a pin's box stretched to the nearest edge of the outline that spans it, and widened on both
# sides by the layer's spacing, as a polygon set
proc pin_lane {box edges spacing} {
  set best {}
  foreach edge $edges {
    lassign $edge axis place low high
    if {$axis eq "x"} {
      lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] near far first last
    } else {
      lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] near far first last
    }
    if {$first < $low || $last > $high} {
      continue
    }
    set distance [expr {$place >= $far ? $place - $far : ($place <= $near ? $near - $place : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $axis $place]
    }
  }
  if {$best eq ""} {
    error "views: a pin at ([$box xMin] [$box yMin]) faces no edge of the outline"
  }
  lassign $best distance axis place
  if {$axis eq "x"} {
    return [odb::newSetFromRect [expr {min([$box xMin], $place)}] [expr {[$box yMin] - $spacing}] \
      [expr {max([$box xMax], $place)}] [expr {[$box yMax] + $spacing}]]
  }
  return [odb::newSetFromRect [expr {[$box xMin] - $spacing}] [expr {min([$box yMin], $place)}] \
    [expr {[$box xMax] + $spacing}] [expr {max([$box yMax], $place)}]]
}

read_views
read_db $results_dir/$stage.odb
set block [ord::get_db_block]

# Take pins and size from the layout program's abstract. Its obstructions cover the whole bounding
# box, notch included, so they are replaced below.
set abstract $views_dir/${design}_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Outline
set edges [outline_edges [[$block getDieAreaPolygon] getPoints]]
set outline [outline_set $edges]

# Collect the lanes of every pin, signal and supply, by layer
set lanes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      dict lappend lanes [$layer getName] [pin_lane $box $edges [$layer getSpacing]]
    }
  }
}

# Cover the L on every routing layer up to the top supply layer, less the pin lanes
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($dbu)))}]
set top_layer [lindex $supply_layers end]
set obstruction "  OBS\n"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set shapes $outline
  if {[dict exists $lanes $name]} {
    set shapes [odb::subtractSet $outline [odb::orSets [dict get $lanes $name]]]
  }
  set rects [odb::getRectangles $shapes]
  append obstruction "    LAYER $name ;\n"
  foreach rect $rects {
    set corners [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
      expr {$value / double($dbu)}
    }]
    append obstruction [format "      RECT %.${digits}f %.${digits}f %.${digits}f %.${digits}f ;\n" {*}$corners]
  }
  puts [format "views: %s obstructed in %d rectangles, %.2f%% of the L" $name [llength $rects] \
    [expr {100.0 * [set_area $shapes] / [set_area $outline]}]]
  if {$name eq $top_layer} {
    break
  }
}
append obstruction "  END\n"

# Replace the abstract's obstructions with those of the L
set channel [open $abstract]
set text [read $channel]
close $channel
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] != 1} {
  error "views: $abstract has no single obstruction section"
}
set lef $handoff_dir/$design.lef
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts "views: wrote $lef with [llength [$block getBTerms]] pins"
