# Floorplan and scan check

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set selected [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "outline utilization keepouts pins macros fence scan layers"}]

# Judge each result against the project's own pending rows
source [file join [file dirname [info script]] pending.tcl]
puts "check: [dict size $pending] own pending rows in $pending_file"

# Is a group of checks selected
proc wanted {group} {
  global selected
  return [expr {$group in $selected}]
}

# Read the die's corners from a DEF, in microns
proc die_polygon {def} {
  set handle [open $def]
  set text [read $handle]
  close $handle
  if {![regexp {DIEAREA\s+([^;]*);} $text -> points] || ![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    error "check: no DIEAREA in $def"
  }
  set corners {}
  foreach {x y} [regexp -all -inline {[-0-9]+} $points] {
    lappend corners [expr {$x / double($units)}] [expr {$y / double($units)}]
  }
  if {[llength $corners] == 4} {
    lassign $corners x0 y0 x1 y1
    set corners [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
  }
  return $corners
}

# Area of a polygon given as x y pairs
proc polygon_area {corners} {
  set sum 0.0
  set count [expr {[llength $corners] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set sum [expr {$sum + [lindex $corners [expr {2 * $i}]] * [lindex $corners [expr {2 * $j + 1}]] \
      - [lindex $corners [expr {2 * $j}]] * [lindex $corners [expr {2 * $i + 1}]]}]
  }
  return [expr {abs($sum) / 2.0}]
}

# Read a name without the escapes that the netlist writer may add
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Sizes in microns
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Is a cell one the floorplan placed for the kit rather than the logic
proc physical_only {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] in {CORE_WELLTAP CORE_ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} \
    || [string match TAPCELL* [$master getName]]}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Area of the spare cells that the placed DEF holds, which join the layout after the floorplan
proc spare_area {def} {
  set handle [open $def]
  set text [read $handle]
  close $handle
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < $start} {
    error "check: no COMPONENTS in $def"
  }
  set components [string range $text $start $end]
  set area 0.0
  foreach {line master} [regexp -all -inline -line {^\s*-\s+spare_\S+\s+(\S+)} $components] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      error "check: no master $master for a spare cell"
    }
    set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
  }
  return $area
}

# Start of the layout: utilization of the scan netlist and the spare cells over the L
if {[wanted utilization]} {
  if {![info exists ::env(FLOORPLAN_DEF)] || ![file exists $::env(FLOORPLAN_DEF)]} {
    judge floorplan_utilization 0 "utilization at start" "no floorplan DEF to read"
  } else {
    puts "check: reading $::env(FLOORPLAN_DEF)"
    read_def $::env(FLOORPLAN_DEF)
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [inst_area $inst]}]
      } elseif {![physical_only $inst]} {
        set cell_area [expr {$cell_area + [inst_area $inst]}]
      }
    }
    set spares [spare_area $::env(DEF)]
    set l_area [polygon_area [die_polygon $::env(FLOORPLAN_DEF)]]
    set start [expr {($cell_area + $spares + $macro_area) / $l_area}]
    judge floorplan_utilization [expr {abs($start - $utilization) <= 0.01}] "utilization at start" \
      [format "%.1f%% (cells %.0f um2 after scan, spares %.1f um2, macros %.0f um2, L %.0f um2), target %.0f%% within 1 point" \
        [expr {100 * $start}] $cell_area $spares $macro_area $l_area [expr {100 * $utilization}]]
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
}

puts "check: reading $::env(DEF)"
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [die_polygon $::env(DEF)]
set l_area [polygon_area $die]

# Outline: an L whose notch is the north-east corner
set xs [lsort -real -unique [lmap {x y} $die {set x}]]
set ys [lsort -real -unique [lmap {x y} $die {set y}]]
set shaped [expr {[llength $die] == 12 && [llength $xs] == 3 && [llength $ys] == 3}]
if {$shaped} {
  lassign $xs left inner_x width
  lassign $ys bottom inner_y height
  set notch_corner_inside 0
  foreach {x y} $die {
    if {$x == $width && $y == $height} {
      set notch_corner_inside 1
    }
  }
  set shaped [expr {!$notch_corner_inside && $left == 0 && $bottom == 0}]
}
if {[wanted outline]} {
  judge floorplan_outline $shaped "outline" "die has [expr {[llength $die] / 2}] corners, an L with its notch at the north-east: [expr {$shaped ? "yes" : "no"}]"
}
if {!$shaped} {
  puts "check: stopping, since the remaining items need the L"
  puts "check: $failures failed, $pending_count pending"
  exit 1
}
set notch_share [expr {($width - $inner_x) * ($height - $inner_y) / ($width * $height)}]
set north_arm $inner_x
set east_arm $inner_y
if {[wanted outline]} {
  lassign $notch_share_range low high
  judge floorplan_notch_share [expr {$notch_share >= $low && $notch_share <= $high}] "notch share" \
    [format "%.1f%% of the %.2f x %.2f um box, allowed %.0f%% to %.0f%%" [expr {100 * $notch_share}] $width $height \
      [expr {100 * $low}] [expr {100 * $high}]]

  # Each arm must hold its macros upright with the channel, halo, capture strip and margins
  set wide_master [[ord::get_db] findMaster fakeram_256x128]
  set macro_width [um [$wide_master getWidth]]
  set macro_height [um [$wide_master getHeight]]
  set east_least [expr {$macro_height + $macro_halo + $capture_strip + 2 * $core_margin}]
  set north_least [expr {2 * $macro_width + $macro_channel + $macro_halo + $west_strip + 2 * $core_margin}]
  judge floorplan_arms [expr {$north_arm >= $north_least - 0.001 && $east_arm >= $east_least - 0.001}] "arms" \
    [format "weight arm %.2f um (at least %.2f), matrix arm %.2f um (at least %.2f)" $north_arm $north_least $east_arm $east_least]
}

# Rows and cells
set row_area 0.0
set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  if {[um [$box xMax]] > $inner_x && [um [$box yMax]] > $inner_y} {
    incr rows_in_notch
  }
}
set macros {}
set cells_in_notch 0
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [inst_area $inst]}]
  } elseif {![physical_only $inst]} {
    set placed_area [expr {$placed_area + [inst_area $inst]}]
  }
  if {[um [$box xMax]] > $inner_x && [um [$box yMax]] > $inner_y} {
    incr cells_in_notch
  }
}
if {[wanted utilization]} {
  puts [format "check: note: placed cells %.0f um2 and macros %.0f um2 fill %.1f%% of the L" \
    $placed_area $macro_area [expr {100 * ($placed_area + $macro_area) / $l_area}]]
}

# Keep-outs: nothing in the notch, no cell in a macro's halo
if {[wanted keepouts]} {
  set wires_in_notch 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[um [$wire xMax]] > $inner_x + 0.01 && [um [$wire yMax]] > $inner_y + 0.01 \
          && [um [$wire xMin]] < $width && [um [$wire yMin]] < $height} {
          if {[um [$wire xMin]] >= $inner_x || [um [$wire yMin]] >= $inner_y} {
            incr wires_in_notch
          }
        }
      }
    }
  }
  judge floorplan_notch_keepout [expr {$rows_in_notch == 0 && $cells_in_notch == 0 && $wires_in_notch == 0}] "notch kept out" \
    "$rows_in_notch rows, $cells_in_notch cells and $wires_in_notch supply shapes in the notch"
  set halo_dbu [expr {round($macro_halo * $dbu) - 1}]
  set intruders 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_dbu}]
    set y0 [expr {[$box yMin] - $halo_dbu}]
    set x1 [expr {[$box xMax] + $halo_dbu}]
    set y1 [expr {[$box yMax] + $halo_dbu}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        incr intruders
      }
    }
  }
  judge floorplan_macro_halos [expr {$intruders == 0}] "macro halos" [format "%d cells within %.1f um of a macro" $intruders $macro_halo]
}

# Pin sides
if {[wanted pins]} {
  set sides [dict create]
  foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge "inside"
    if {$y < 0.5} {
      set edge south
    } elseif {$x < 0.5} {
      set edge west
    } elseif {abs($y - $inner_y) < 0.5 && $x > $inner_x} {
      set edge notch_south
    } elseif {abs($x - $inner_x) < 0.5 && $y > $inner_y} {
      set edge notch_west
    } elseif {$x > $width - 0.5} {
      set edge east
    } elseif {$y > $height - 0.5} {
      set edge north
    }
    dict set sides $name [list $edge $x $y]
  }

  # Return the ports of one pattern that sit elsewhere than the given edge and span
  proc misplaced {sides pattern edge {from 0.0} {to 1e9}} {
    set wrong {}
    set count 0
    dict for {name side} $sides {
      if {[string match $pattern $name]} {
        incr count
        lassign $side where x
        if {$where ne $edge || $x < $from || $x > $to} {
          lappend wrong "$name ($where)"
        }
      }
    }
    if {$count == 0} {
      lappend wrong "no port $pattern"
    }
    return $wrong
  }

  set tones_low {}
  set tones_high {}
  dict for {name side} $sides {
    if {[regexp {^s_axis_tdata\[(\d+)\]$} $name -> bit]} {
      if {$bit < 128} {
        lappend tones_low $name
      } else {
        lappend tones_high $name
      }
    }
  }
  set wrong {}
  foreach name $tones_low {
    if {[lindex [dict get $sides $name] 0] ne "notch_south"} {
      lappend wrong $name
    }
  }
  judge floorplan_pins_tones_low [expr {[llength $tones_low] == 128 && [llength $wrong] == 0}] "tones 0-3 on the notch's south face" \
    "[llength $tones_low] ports, misplaced: [expr {[llength $wrong] ? [lrange $wrong 0 4] : "none"}]"
  set wrong {}
  foreach name $tones_high {
    if {[lindex [dict get $sides $name] 0] ne "notch_west"} {
      lappend wrong $name
    }
  }
  foreach pattern {s_axis_tvalid s_axis_tlast s_axis_tuser*} {
    lappend wrong {*}[misplaced $sides $pattern notch_west]
  }
  judge floorplan_pins_tones_high [expr {[llength $tones_high] == 128 && [llength $wrong] == 0}] "tones 4-7 and stream controls on the notch's west face" \
    "misplaced: [expr {[llength $wrong] ? [lrange $wrong 0 4] : "none"}]"
  set wrong [misplaced $sides dec_* west]

  # Keep the decision pins below every macro on the west edge
  set lowest $height
  foreach macro $macros {
    set box [$macro getBBox]
    if {[um [$box xMin]] < 1.0} {
      set lowest [expr {min($lowest, [um [$box yMin]] - $macro_halo)}]
    }
  }
  dict for {name side} $sides {
    if {[string match dec_* $name] && [lindex $side 2] > $lowest} {
      lappend wrong "$name (beside a macro)"
    }
  }
  judge floorplan_pins_decisions [expr {[llength $wrong] == 0}] "decisions on the west edge" "misplaced: [expr {[llength $wrong] ? [lrange $wrong 0 4] : "none"}]"
  set wrong [concat [misplaced $sides ring_in* south 0 [expr {$width / 4}]] [misplaced $sides scan_in* south 0 [expr {$width / 4}]]]
  judge floorplan_pins_serial_inputs [expr {[llength $wrong] == 0}] "ring and scan inputs at the south edge's west end" \
    "misplaced: [expr {[llength $wrong] ? [lrange $wrong 0 4] : "none"}]"
  set wrong [concat [misplaced $sides ring_out* south [expr {$width / 2}]] [misplaced $sides scan_out* south [expr {$width / 2}]]]
  judge floorplan_pins_serial_outputs [expr {[llength $wrong] == 0}] "ring and scan outputs in the south edge's east half" \
    "misplaced: [expr {[llength $wrong] ? [lrange $wrong 0 4] : "none"}]"
  set wrong {}
  foreach name {clk ring_clk} {
    lappend wrong {*}[misplaced $sides $name south [expr {0.4 * $width}] [expr {0.6 * $width}]]
  }
  judge floorplan_pins_clocks [expr {[llength $wrong] == 0}] "clocks near the middle of the south edge" "misplaced: [expr {[llength $wrong] ? $wrong : "none"}]"
  set wrong {}
  foreach name {rst_n ring_rst_n scan_en scan_mode} {
    lappend wrong {*}[misplaced $sides $name south]
  }
  judge floorplan_pins_controls [expr {[llength $wrong] == 0}] "resets and test controls on the south edge" "misplaced: [expr {[llength $wrong] ? $wrong : "none"}]"
}

# Macro orientations
if {[wanted macros]} {
  set turned {}
  foreach macro $macros {
    if {[$macro getOrient] ni {R0 MX MY R180}} {
      lappend turned "[$macro getName] [$macro getOrient]"
    }
  }
  judge floorplan_macros_upright [expr {[llength $macros] == 6 && [llength $turned] == 0}] "macros upright" \
    "[llength $macros] macros, turned: [expr {[llength $turned] ? $turned : "none"}]"
}

# Accumulator file fence
if {[wanted fence]} {
  set region [$block findRegion accumulator_file]
  if {$region eq "NULL"} {
    judge floorplan_fence_contiguous 0 "file fence" "no region accumulator_file"
  } else {
    set boxes [$region getBoundaries]
    set box [lindex $boxes 0]
    set fence_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    judge floorplan_fence_contiguous [expr {[llength $boxes] == 1 && [$region getRegionType] eq "EXCLUSIVE"}] "file fence contiguous" \
      "[llength $boxes] box, [$region getRegionType]"
    judge floorplan_fence_size [expr {$fence_area <= $file_share_max * $row_area}] "file fence size" \
      [format "%.0f um2, %.1f%% of %.0f um2 of rows, at most %.0f%%" $fence_area [expr {100 * $fence_area / $row_area}] \
        $row_area [expr {100 * $file_share_max}]]

    # Count file cells outside the fence and other cells inside it
    set outside 0
    set strangers 0
    set file_cells 0
    set lanes [dict create mac {0.0 0} score {0.0 0}]
    foreach inst [$block getInsts] {
      set name [plain [$inst getName]]
      set cell [$inst getBBox]
      set inside [expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] \
        && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}]
      set overlaps [expr {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] \
        && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]}]
      set group [$inst getGroup]
      set member [expr {$group ne "NULL" && [$group getRegion] eq $region}]
      if {[regexp $file_instance_pattern $name] || $member} {
        incr file_cells
        if {!$inside} {
          incr outside
        }
      } elseif {$overlaps && ![physical_only $inst]} {
        incr strangers
      }
      lassign [$inst getLocation] x y
      foreach {unit pattern} {mac {^gen_lane} score {^u_score_lane}} {
        if {[regexp $pattern $name]} {
          lassign [dict get $lanes $unit] sum count
          dict set lanes $unit [list [expr {$sum + $x}] [expr {$count + 1}]]
        }
      }
    }
    judge floorplan_fence_cells [expr {$file_cells > 0 && $outside == 0 && $strangers == 0}] "file cells fenced" \
      "$file_cells file cells, $outside outside the fence, $strangers other cells inside"
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lassign [dict get $lanes mac] mac_sum mac_count
    lassign [dict get $lanes score] score_sum score_count
    if {$mac_count && $score_count} {
      set mac_x [expr {$mac_sum / $mac_count}]
      set score_x [expr {$score_sum / $score_count}]
      judge floorplan_fence_between [expr {($centre - $mac_x) * ($centre - $score_x) < 0}] "file between the lanes" \
        [format "fence centre at x %.1f um, scoring lanes at %.1f um, MAC lanes at %.1f um" \
          [um $centre] [um $score_x] [um $mac_x]]
    } else {
      judge floorplan_fence_between 0 "file between the lanes" "no lane cells found"
    }
  }
}

# Scan chains
if {[wanted scan]} {

  # Follow a net through buffers and inverters to the pins that it finally feeds
  proc loads_through_buffers {net} {
    set found {}
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
      set todo [lassign $todo current]
      if {$current eq "NULL" || [dict exists $seen $current]} {
        continue
      }
      dict set seen $current 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend todo [$output getNet]
            }
          }
        } else {
          lappend found $iterm
        }
      }
      foreach bterm [$current getBTerms] {
        lappend found $bterm
      }
    }
    return $found
  }

  # Name a pin: a port's name, or a cell pin's name on its master
  proc pin_name {pin} {
    if {[string match *dbBTerm $pin]} {
      return [plain [$pin getName]]
    }
    return [[$pin getMTerm] getName]
  }

  # Trace a pin's net back through buffers, inverters and clock gates to a port
  proc source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }

  set ports [dict create]
  foreach bterm [$block getBTerms] {
    dict set ports [plain [$bterm getName]] $bterm
  }
  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      dict set scan_flops $inst 0
    }
  }
  set chains [expr {$core_chains + $ring_chains}]
  set stitched 0
  for {set index 0} {$index < $chains} {incr index} {
    set expected [expr {$index < $core_chains ? $core_clock : $ring_clock}]
    set members {}
    set problem ""
    set next {}
    if {[dict exists $ports "scan_in\[$index\]"]} {
      set next [loads_through_buffers [[dict get $ports "scan_in\[$index\]"] getNet]]
    }
    while {$problem eq ""} {
      set scan_pins {}
      foreach load $next {
        if {[pin_name $load] eq "SI"} {
          lappend scan_pins $load
        }
      }
      if {[llength $scan_pins] > 1} {
        set problem "a flop feeds [llength $scan_pins] scan inputs"
      } elseif {[llength $scan_pins] == 1} {
        set flop [[lindex $scan_pins 0] getInst]
        if {[dict get $scan_flops $flop]} {
          set problem "[$flop getName] sits in two chains"
        }
        dict set scan_flops $flop 1
        lappend members $flop
        set next [loads_through_buffers [[$flop findITerm QN] getNet]]
      } else {
        break
      }
    }
    if {$problem eq "" && [llength $members] > 0} {
      set last [lindex $members end]
      set tail [loads_through_buffers [[$last findITerm QN] getNet]]
      set gated 0
      foreach load $tail {
        if {[string match *dbBTerm $load]} {
          continue
        }
        set inst [$load getInst]
        if {[string match AND* [[$inst getMaster] getName]]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
              foreach reached [loads_through_buffers [$pin getNet]] {
                if {[pin_name $reached] eq "scan_out\[$index\]"} {
                  foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && [plain [source_port $other]] eq $scan_enable_port} {
                      set gated 1
                    }
                  }
                }
              }
            }
          }
        }
      }
      if {!$gated} {
        set problem "ends elsewhere than an AND with $scan_enable_port into scan_out\[$index\]"
      } elseif {[regexp $synchronizer_first_stage_pattern [$last getName]]} {
        set problem "ends on a synchronizer's first stage [$last getName]"
      }
    }
    set clocks [lsort -unique [lmap flop $members {plain [source_port [$flop findITerm CLK]]}]]
    if {$problem eq "" && $clocks ne [list $expected]} {
      set problem "clocked by [expr {[llength $clocks] ? $clocks : "nothing"}], not $expected alone"
    }
    if {[llength $members] == 0 && $problem eq ""} {
      set problem "holds no flop"
    }
    judge floorplan_scan_chain_$index [expr {$problem eq ""}] "scan chain $index" \
      "[llength $members] flops on $expected[expr {$problem eq "" ? "" : ", $problem"}]"
    incr stitched [llength $members]
  }
  set loose [llength [lmap {flop used} $scan_flops {if {$used} continue; set flop}]]
  judge floorplan_scan_coverage [expr {$loose == 0}] "every scan flop on a chain" "$stitched stitched, $loose left out"
}

# Routing layers
if {[wanted layers]} {
  set tech [ord::get_db_tech]
  set top [[$tech findLayer $top_signal_layer] getRoutingLevel]
  regexp {^(\w+)-(\w+)$} $signal_layers -> low high
  judge floorplan_layers_setting [expr {[[$tech findLayer $high] getRoutingLevel] <= $top}] "signal layer setting" \
    "signals on $signal_layers, none above $top_signal_layer"
  set high_signal 0
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
        if {!$supply && $level > $top} {
          incr high_signal
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }

    # Walk the wire's segments and vias, each on its layer
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        incr high_signal
      }
    }
  }
  judge floorplan_layers_signals [expr {$high_signal == 0}] "signals on $top_signal_layer and below" "$high_signal signal shapes above"
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    set pin_layers {}
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            lappend layers [[$wire getTechLayer] getName]
          }
        }
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            lappend pin_layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    set layers [lsort -unique $layers]
    set pin_layers [lsort -unique $pin_layers]
    set meshed [expr {[lsearch $layers [lindex $supply_layers 0]] >= 0 && [lsearch $layers [lindex $supply_layers 1]] >= 0}]
    judge floorplan_layers_${net_name}_mesh [expr {$meshed && $pin_layers eq [list [lindex $supply_layers end]]}] "$net_name mesh" \
      "straps on $layers, pins on [expr {[llength $pin_layers] ? $pin_layers : "nothing"}]"
  }
}

puts "check: $failures failed, $pending_count pending"
exit [expr {$failures ? 1 : 0}]
