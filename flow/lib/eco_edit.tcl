# Edits of a routed database for a functional ECO

# Return an instance of the layout, or stop
proc require_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the layout"
  }
  return $inst
}

# Make a new net, or stop on a name that the layout already has
proc eco_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: net $name is already in the layout"
  }
  return $net
}

# Remove the gates that fed only a net that nothing reads any more, back through their inputs.
# Registers, clock gates, macros and ports stay. Returns the removed cells' names.
proc remove_unread {net} {
  set removed {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set read 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set read 1
      }
    }
    if {$read || $driver eq "" || [[$driver getMaster] isBlock]
        || [regexp {^(DFF|SDF|ICG)} [[$driver getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend todo {*}$inputs
  }
  return $removed
}

# Set each cell at the mean place of the placed cells that it connects to, over a few passes so that
# cells deep in a cone follow their neighbours. Clock, scan and port nets say nothing of a cell's place.
proc place_at_neighbours {insts} {
  set placed [dict create]
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI} || [$net getSigType] in {POWER GROUND CLOCK}
            || [llength [$net getBTerms]] || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
            continue
          }
          if {[$neighbour isPlaced] || [dict exists $placed [$neighbour getName]]} {
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  foreach inst $insts {
    if {![$inst isPlaced]} {
      error "eco: [$inst getName] connects to no placed cell"
    }
  }
}

# Lock every placed cell but the given ones, and return what to release
proc hold_placement {free} {
  set free_names [dict create]
  foreach inst $free {
    dict set free_names [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_placement {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Return the cells that are not in the start's list
proc eco_insts {start_names} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Stitch each flop into a chain just ahead of the nearest chained flop on the same clock port.
# Each chain keeps its ends, so the chain ports and the last flops stay as they were.
proc stitch_nearest {flops clock_port} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [lsearch -exact $flops $inst] >= 0} {
      continue
    }
    if {[clock_source [$inst findITerm CLK]] eq $clock_port} {
      lappend chained $inst
    }
  }
  set stitched 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set nearest ""
    set best 0
    foreach candidate $chained {
      lassign [$candidate getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $candidate
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "eco: no chained flop on $clock_port for [$flop getName]"
    }
    set next_in [$nearest findITerm SI]
    [$flop findITerm SI] connect [$next_in getNet]
    $next_in disconnect
    $next_in connect [pin_net $flop QN]
    puts [format "eco: %s stitched ahead of %s, %.1f um away" [$flop getName] [$nearest getName] \
      [expr {double($best) / [[ord::get_db_block] getDefUnits]}]]
    incr stitched
  }
  return $stitched
}

# Each signal net's pins and their cells' places, to find the nets whose wires must go
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Take the wires off every net that is new or whose pins changed or moved since the last call
proc destroy_changed_wires {} {
  global eco_net_state
  set state [net_state]
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $eco_net_state $name]
        && [dict get $eco_net_state $name] eq [dict get $state $name])} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  set eco_net_state $state
  puts "eco: $touched nets to route"
  return $touched
}

# Put back each fill cell that no new cell overlaps, under its own name, and return their count
proc restore_fill {fill} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set occupied [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach item $fill {
    lassign $item name master x y orient
    set width [[$db findMaster $master] getWidth]
    set free 1
    if {[dict exists $occupied $y]} {
      foreach span [dict get $occupied $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    incr restored
  }
  return $restored
}

# Write the cells added, removed, resized and moved against the start, with the register whose old input
# each removed gate fed, and the clock net of each new register
proc write_changes {path start_names removed clock_nets} {
  global start_places
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set moved {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_names $name]} {
      lappend added "$name [[$inst getMaster] getName]"
    } elseif {[dict get $start_names $name] ne [[$inst getMaster] getName]} {
      lappend resized "$name [dict get $start_names $name] [[$inst getMaster] getName]"
    } elseif {[dict get $start_places $name] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  set gone {}
  dict for {name master} $start_names {
    if {![dict exists $present $name]} {
      set reader [expr {[dict exists $removed $name] ? [dict get $removed $name] : "-"}]
      lappend gone "$name $master $reader"
    }
  }
  set channel [open $path w]
  puts $channel "added [llength $added]"
  puts $channel "removed [llength $gone]"
  puts $channel "resized [llength $resized]"
  puts $channel "moved [llength $moved]"
  puts $channel "clock_sinks [dict size $clock_nets]"
  foreach line $added {
    puts $channel "added $line"
  }
  foreach line $gone {
    puts $channel "removed $line"
  }
  foreach line $resized {
    puts $channel "resized $line"
  }
  foreach line $moved {
    puts $channel "moved $line"
  }
  dict for {register net} $clock_nets {
    puts $channel "clock_sink $register $net"
  }
  close $channel
  puts "eco: [llength $added] cells added, [llength $gone] removed, [llength $resized] resized,\
    [llength $moved] moved, [dict size $clock_nets] registers on the clock tree; list in $path"
}
