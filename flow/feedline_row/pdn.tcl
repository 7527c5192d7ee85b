# Feedline row power grid

# Supplies, the slices' included
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Margin grid: rails, then straps up to an M8 pair along the whole margin
define_pdn_grid -name margin -voltage_domains CORE
add_pdn_stripe -grid margin -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid margin -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid margin -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid margin -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid margin -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid margin -layer M8 -width $strap_width -spacing $strap_width -pitch 6.4 -offset 0.6

# M9 pairs every 21.6 um from the first slice's first pair on, which lie on every slice's straps, since
# the slice pitch is a whole number of strap pitches. Each slice has a VSS strap and a VDD strap 1.6 um to
# its east.
set slice [[ord::get_db] findMaster $slice_master]
set ground_offsets {}
foreach mterm [$slice getMTerms] {
  if {[$mterm getSigType] ne "GROUND"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M9" && [$shape dy] > [$shape dx]} {
        lappend ground_offsets [expr {[$shape xMin] / double($dbu)}]
      }
    }
  }
}
set ground_offsets [lsort -real -unique $ground_offsets]
set strap_pitch [expr {[lindex $ground_offsets 1] - [lindex $ground_offsets 0]}]
set first_ground [expr {fmod([lindex $slice_x 0] + [lindex $ground_offsets 0] - $core_margin, $strap_pitch)}]

# The stripe offset places a strap's centre line
set first_ground_centre [expr {$first_ground + $strap_width / 2}]
puts [format "pdn: slice straps every %.2f um, row pairs from %.2f um" $strap_pitch [expr {$first_ground + $core_margin}]]
if {abs(fmod($slice_pitch, $strap_pitch)) > 1e-6 && abs(fmod($slice_pitch, $strap_pitch) - $strap_pitch) > 1e-6} {
  error "pdn: slice pitch $slice_pitch is no whole number of strap pitches"
}
add_pdn_stripe -grid margin -layer M9 -width $strap_width -spacing $strap_width -pitch $strap_pitch \
  -offset $first_ground_centre -starts_with GROUND -extend_to_boundary

# Keep the margin's straps in the margin: the channels carry the decision wires, and the slices' own
# straps are carried on below
set margin_obstructions {}
foreach layer {M5 M6 M7 M8 M9} {
  lappend margin_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] 0 \
    [expr {round($south_margin * $dbu)}] [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
}

# Vias, spaced apart on M6 to M7 and M8 to M9 as the kit's rules need
add_pdn_connect -grid margin -layers {M1 M2}
add_pdn_connect -grid margin -layers {M2 M5}
add_pdn_connect -grid margin -layers {M5 M6}
add_pdn_connect -grid margin -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid margin -layers {M7 M8}
add_pdn_connect -grid margin -layers {M8 M9} -cut_pitch 0.114

pdngen
foreach obstruction $margin_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# The grid leaves pin shapes of the supplies where the margin's rails and straps reach the die edge. The
# row's supply pins are the M9 straps over the slices' straps alone, made below, so remove those.
set removed {}
foreach net_name [list $power_net $ground_net] {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend removed [[$box getTechLayer] getName]
    }
    odb::dbBPin_destroy $bpin
  }
}
puts "pdn: [llength $removed] pin shapes of the grid removed, on [lsort -unique $removed]"

# Carry each M9 strap from the south edge up the whole length of the slice strap it lies on, and make
# the whole strap a supply pin of the row, for the chip to feed from above
set m9 [$tech findLayer M9]
set pins 0
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  puts "pdn: net $net bterm $bterm"
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach inst [row_slices] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $m9 || [$shape dy] < [$shape dx]} {
            continue
          }
          set box [odb::Rect]
          $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          [$inst getTransform] apply $box
          odb::dbSBox_create $wire $m9 [$box xMin] 0 [$box xMax] [$box yMax] STRIPE
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $m9 [$box xMin] 0 [$box xMax] [$box yMax]
          $bpin setPlacementStatus FIRM
          incr pins
        }
      }
    }
  }
}
puts "pdn: $pins supply pins on M9, each over a slice strap"

# Nothing else may be a supply pin
set shapes 0
foreach net_name [list $power_net $ground_net] {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m9} {
        error "pdn: $net_name has a pin shape on [[$box getTechLayer] getName]"
      }
      incr shapes
    }
  }
}
if {$shapes != $pins} {
  error "pdn: $shapes supply pin shapes for $pins slice straps"
}
