# Metal-only edits on spare cells

# Return the free spares of the layout by master, with their places in um: a spare is free while no input
# leaves its cluster's tie net and its output drives nothing
proc free_spares {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pool [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_*_tie_* $name]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] && [$inst findITerm CLK] eq "NULL" && [llength [$net getITerms]] > 1} {
        set free 0
      }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}
          && ![string match spare_*_low_* [$net getName]]} {
        set free 0
      }
    }
    if {$free} {
      lassign [$inst getLocation] x y
      dict lappend pool [[$inst getMaster] getName] [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  return $pool
}

# Take the free spare nearest to a place in um among the given masters, such as a flop and its upsized twin,
# and return its instance
proc take_spare {masters x y} {
  global spare_pool
  set best ""
  set best_distance 0.0
  foreach master $masters {
    if {![dict exists $spare_pool $master]} {
      continue
    }
    set index 0
    foreach candidate [dict get $spare_pool $master] {
      lassign $candidate name spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $master $index $name]
        set best_distance $distance
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of $masters left"
  }
  lassign $best master index name
  dict set spare_pool $master [lreplace [dict get $spare_pool $master] $index $index]
  return [[ord::get_db_block] findInst $name]
}

# Return the net on a pin of an instance of the layout, or stop
proc pin_net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: $inst_name is not in the layout"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  return $net
}

# Return a net of the layout by name, making it when asked, or stop
proc layout_net {name {make 0}} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {!$make} {
      error "eco: no net $name"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Return the mean place in um of instances
proc mean_place {names} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach name $names {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $names] / $dbu}] [expr {$sum_y / [llength $names] / $dbu}]]
}

# Wire a taken spare: each pin to a net, the output last. The tie nets let go of its inputs.
proc wire_spare {inst connections} {
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Move a register's data input to a new net, and return the old one
proc move_data_input {register net} {
  set inst [[ord::get_db_block] findInst $register]
  if {$inst eq "NULL"} {
    error "eco: register $register is not in the layout"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  return $old
}
