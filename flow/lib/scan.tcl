# Scan insertion by odb

# Return the scan twin of a flip-flop master, or an empty string
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    set twin SDFHx${drive}_$suffix
  } elseif {[regexp {^DFFLQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    set twin SDFLx${drive}_$suffix
  } else {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Return the cell area in um2 that the block will have once every flop is its scan twin
proc area_after_scan {} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Swap every flop that has a twin and tie its scan enable
proc scan_swap {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }

    # Recreate the flop, since its master gains pins and odb swaps only like for like
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: swapped $swapped flops for their scan twins"
  return $swapped
}

# Return the clock port that reaches a pin through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return the scan flops of the block, grouped by clock port
proc scan_flops_by_clock {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    dict lappend groups [clock_source [$inst findITerm CLK]] $inst
  }
  return $groups
}

# Order flops along columns, up one column and down the next
proc serpentine_order {insts column_width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Find or make the net on an instance's pin
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove the drivers of a net that nothing reads, back through the buffers and ties that fed it
proc drop_unread {net} {
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      continue
    }
    set driver [[lindex $iterms 0] getInst]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend todo {*}$inputs
  }
}

# Stitch flops into chains between scan_in[first..] and scan_out[first..]
proc scan_stitch {insts chains first scan_enable_port avoid_last_pattern column_width and_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set ordered [serpentine_order $insts $column_width]
  set count [llength $ordered]
  set lengths {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [expr {$first + $chain}]
    set begin [expr {$count * $chain / $chains}]
    set end [expr {$count * ($chain + 1) / $chains - 1}]
    set members [lrange $ordered $begin $end]

    # Move a synchronizer's first stage off the chain's end, since its output may be metastable
    set last [expr {[llength $members] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
      if {![regexp $avoid_last_pattern [[lindex $members $position] getName]]} {
        break
      }
    }
    if {$position < $last} {
      set keeper [lindex $members $position]
      set members [lreplace $members $position $position]
      lappend members $keeper
    }

    # Feed the first flop from the chain's input port
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $in_net
    }
    [[lindex $members 0] findITerm SI] connect $in_net

    # Chain each flop's output into the next one's scan input
    for {set position 1} {$position < [llength $members]} {incr position} {
      set previous [lindex $members [expr {$position - 1}]]
      [[lindex $members $position] findITerm SI] connect [pin_net $previous QN]
    }

    # Gate the chain's output with the scan enable, so the port stays low in functional mode
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      drop_unread $old_net
    }
    set last_flop [lindex $members end]
    set gate [odb::dbInst_create $block [$db findMaster $and_master] "scan_out_gate_$index"]
    [$gate findITerm A] connect [pin_net $last_flop QN]
    [$gate findITerm B] connect $enable_net
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    [$gate findITerm Y] connect $out_net
    $scan_out connect $out_net
    lassign [$last_flop getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    lappend lengths [llength $members]
  }
  puts "scan: chains $first to [expr {$first + $chains - 1}] hold $lengths flops"
  return $lengths
}
