# Spare cells

# Return the rows' boxes in um as {x0 y0 x1 y1 orientation}
proc spare_rows {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$row getOrient]]
  }
  return $rows
}

# Return the boxes in um where no spare goes: the file fence, the placement blockages and the strip beside the
# notch's west face, between the weight column's east edge and the face, from the fence's top up
proc spare_keepouts {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  set fence_top 0.0
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [expr {double([$box xMin]) / $dbu - 1.0}] [expr {double([$box yMin]) / $dbu - 1.0}] \
        [expr {double([$box xMax]) / $dbu + 1.0}] [expr {double([$box yMax]) / $dbu + 1.0}]]
      set fence_top [expr {max($fence_top, double([$box yMax]) / $dbu)}]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }

  # The notch's west face is the die outline's step: the inner corner is the vertex that is neither on the
  # box's edges nor at a corner of it
  set die_box [$block getDieArea]
  set corner_x ""
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die_box xMin] && $x != [$die_box xMax] && $y != [$die_box yMin] && $y != [$die_box yMax]} {
      set corner_x [expr {double($x) / $dbu}]
    }
  }
  if {$corner_x eq ""} {
    error "spares: no inner corner in the die outline"
  }
  set column_east 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] < $corner_x * $dbu} {
      set column_east [expr {max($column_east, double([[$inst getBBox] xMax]) / $dbu + $macro_halo)}]
    }
  }
  lappend boxes [list $column_east $fence_top $corner_x [expr {double([$die_box yMax]) / $dbu}]]
  puts [format "spares: no spares in the fence, the blockages and the strip x %.2f to %.2f um above y %.2f um" \
    $column_east $corner_x $fence_top]
  return $boxes
}

# Return the row that holds a cluster of the given width at x y, as {x y orientation}, or an empty list
proc spare_site {x y width rows keepouts} {
  global spare_site_width
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
      return {}
    }
  }
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orientation
    if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x + $width <= $x1} {
      set snapped [expr {$x0 + floor(($x - $x0) / $spare_site_width) * $spare_site_width}]
      return [list $snapped $y0 $orientation]
    }
  }
  return {}
}

# Return the mean place in um of the instances whose names start with one of the prefixes
proc unit_centre {prefixes} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first "$prefix." $name] == 0} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no instance of $prefixes"
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Build one cluster at a site: its cells side by side, every input on the cluster's tie cells, flops on the
# ungated core clock and the scan enable, and scan inputs left to the chains
proc build_cluster {name site clock_net enable_net} {
  global spare_cluster spare_tie_master spare_tie_loads
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $site x y orientation
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  set tie ""
  set held {}
  set loads 0
  set ties 0
  set cells 0
  foreach {master_name count} $spare_cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${name}_${kind}_$index"]
      $inst setOrient $orientation
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      incr cells
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
          continue
        }
        set pin [$mterm getName]
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        if {$pin eq "SE"} {
          $iterm connect $enable_net
          continue
        }
        if {$pin eq "SI"} {
          continue
        }

        # Start a new tie cell once the last one has its share of loads
        if {$tie eq "" || $loads >= $spare_tie_loads} {
          set tie_master [$db findMaster $spare_tie_master]
          set tie_inst [odb::dbInst_create $block $tie_master "spare_${name}_tie_$ties"]
          $tie_inst setOrient $orientation
          $tie_inst setLocation $x $y
          $tie_inst setPlacementStatus PLACED
          lappend held $tie_inst
          set x [expr {$x + [$tie_master getWidth]}]
          set tie [odb::dbNet_create $block "spare_${name}_low_$ties"]
          foreach tie_iterm [$tie_inst getITerms] {
            if {[$tie_iterm isOutputSignal]} {
              $tie_iterm connect $tie
            }
          }
          incr ties
          set loads 0
        }
        $iterm connect $tie
        incr loads
      }
      if {[$inst findITerm CLK] eq "NULL"} {
        lappend held $inst
      }
    }
  }

  # Keep repair off the gates and ties once they are wired. A tie net marked so is left unrouted.
  foreach object $held {
    $object setDoNotTouch 1
  }
  return [expr {$cells + $ties}]
}

# Spread clusters on a grid over the rows and add more around the units where late changes are likely
proc place_spares {} {
  global spare_cluster spare_grid_pitch spare_dense_units spare_dense_pitch spare_site_width
  global core_clock scan_enable_port
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set spare_site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

  # Cluster width, with room for the ties
  set width 1.0
  foreach {master_name count} $spare_cluster {
    set width [expr {$width + $count * double([[$db findMaster $master_name] getWidth]) / $dbu}]
  }

  set rows [spare_rows]
  set keepouts [spare_keepouts]
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set sites {}

  # Grid over the whole L
  for {set y [expr {$spare_grid_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $spare_grid_pitch}]} {
    for {set x [expr {$spare_grid_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $spare_grid_pitch}]} {
      set site [spare_site $x $y $width $rows $keepouts]
      if {[llength $site]} {
        lappend sites [list grid [llength $sites] $site]
      }
    }
  }
  set grid_count [llength $sites]

  # Rings of sites around each unit's centre, nearest first, apart from the sites taken
  foreach {unit prefixes count} $spare_dense_units {
    lassign [unit_centre $prefixes] centre_x centre_y
    set offsets {}
    for {set i -4} {$i <= 4} {incr i} {
      for {set j -4} {$j <= 4} {incr j} {
        lappend offsets [list [expr {$i * $i + $j * $j}] $i $j]
      }
    }
    set placed 0
    foreach offset [lsort -integer -index 0 $offsets] {
      if {$placed == $count} {
        break
      }
      lassign $offset distance i j
      set x [expr {$centre_x + $i * ($width + 2.0)}]
      set y [expr {$centre_y + $j * $spare_dense_pitch}]
      set site [spare_site $x $y $width $rows $keepouts]
      if {![llength $site]} {
        continue
      }
      set apart 1
      foreach taken $sites {
        lassign [lindex $taken 2] taken_x taken_y
        if {abs($taken_x - [lindex $site 0]) < $width + 1.0 && abs($taken_y - [lindex $site 1]) < $spare_dense_pitch - 0.5} {
          set apart 0
          break
        }
      }
      if {$apart} {
        lappend sites [list $unit $placed $site]
        incr placed
      }
    }
    if {$placed < $count} {
      error "spares: only $placed of $count clusters fit around $unit"
    }
    puts [format "spares: %d clusters around %s, centre (%.1f %.1f) um" $count $unit $centre_x $centre_y]
  }

  # Build them
  set clock_net [[$block findBTerm $core_clock] getNet]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set cells 0
  set area 0.0
  foreach entry $sites {
    lassign $entry group index site
    incr cells [build_cluster "${group}$index" $site $clock_net $enable_net]
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "spares: %d clusters (%d on the grid), %d cells, %.1f um2" [llength $sites] $grid_count $cells $area]
}
