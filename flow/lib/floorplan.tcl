# Floorplan stage

source $::env(FLOW_DIR)/lib/load.tcl

# Find a site in the loaded libraries
proc floorplan_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "floorplan: no site $name"
}

# Round up, or to the nearest, multiple of a step
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

# Return width and height of an L of the given area, notch share and arm thicknesses, squarer root first.
# With arms east (south band height) and north (west band width): east * W + north * H = area + east * north
# and W * H = area / (1 - share).
proc solve_outline {area share east north} {
  set box [expr {$area / (1.0 - $share)}]
  set sum [expr {$area + $east * $north}]
  set discriminant [expr {$sum * $sum - 4.0 * $east * $north * $box}]
  if {$discriminant < 0} {
    return {}
  }
  set best {}
  foreach sign {1 -1} {
    set width [expr {($sum + $sign * sqrt($discriminant)) / (2.0 * $east)}]
    set height [expr {$box / $width}]
    if {$width <= $north || $height <= $east} {
      continue
    }
    set skew [expr {abs(log($width / $height))}]
    if {$best eq "" || $skew < [lindex $best 2]} {
      set best [list $width $height $skew]
    }
  }
  return [lrange $best 0 1]
}

# Return width, height and area of the smallest L with the given notch share and arm thicknesses
proc smallest_outline {share east north} {
  set best {}
  for {set width [expr {$north / (1.0 - $share) + 0.1}]} {$width < 20.0 * $north} {set width [expr {$width + 0.1}]} {
    set height [expr {$east * ($width - $north) / ((1.0 - $share) * $width - $north)}]
    set area [expr {$east * $width + $north * $height - $east * $north}]
    if {$best eq "" || $area < [lindex $best 2]} {
      set best [list $width $height $area]
    }
  }
  return $best
}

# Place a macro upright with its lower left corner at x y, then move it up or down by less than a
# track to put its M4 pins on track
proc place_upright {inst x y orientation toward} {
  if {$orientation ni {R0 MX MY R180}} {
    error "floorplan: [$inst getName] may not stand $orientation"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer M4]]
  lassign [$grid getGridPatternY 0] first count pitch
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set below [expr {(([$pin yMin] + [$pin yMax]) / 2 - $first) % $pitch}]
  if {$below == 0} {
    return
  }
  set shift [expr {$toward eq "down" ? -$below : $pitch - $below}]
  lassign [$inst getLocation] origin_x origin_y
  $inst setPlacementStatus PLACED
  $inst setLocation $origin_x [expr {$origin_y + $shift}]
  $inst setPlacementStatus LOCKED
}

# Return the area of the rows in um2
proc row_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  return $area
}

# Place ports along an edge {layer axis coordinate inward inset}, one every step microns from start.
# The axis is the one the edge runs along, inward is +1 or -1 across it, and the pins stop inset
# microns short of the edge.
proc place_port_row {edge ports start step} {
  lassign $edge layer axis coordinate inward inset
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$axis eq "x"} {
    set tracks [$grid getGridX]
    set size {0.024 0.24}
  } else {
    set tracks [$grid getGridY]
    set size {0.24 0.024}
  }
  set depth [expr {$coordinate + $inward * (0.12 + $inset)}]
  set position $start
  foreach port $ports {
    set wanted [expr {round($position * $dbu)}]
    set track [lindex $tracks [expr {min([llength $tracks] - 1, max(0, [lsearch -integer -sorted -bisect $tracks $wanted]))}]]
    set along [expr {$track / double($dbu)}]
    if {$axis eq "x"} {
      place_pin -pin_name $port -layer $layer -location [list $along $depth] -pin_size $size
    } else {
      place_pin -pin_name $port -layer $layer -location [list $depth $along] -pin_size $size
    }
    set position [expr {$position + $step}]
  }
}

# Design
read_views
read_verilog $::env(NETLIST)
link_design $design
read_timing

# Outline, macros, pins, scan flops, fence and grid
source $flow_dir/$design/floorplan.tcl

# Check what the stage leaves
require_legal_macros {R0 MX MY R180}
require_supplies $power_net $ground_net
save_stage 2_floorplan
