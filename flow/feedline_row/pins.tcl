# Feedline row pins

# Put a port on the south edge on M5, on the track nearest to x
proc place_south_port {name x} {
  set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M5 -location [list $track 0.12] -pin_size {0.024 0.24}
}

# Return the centre x of a slice's pin in row coordinates
proc slice_pin_x {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "pins: [$inst getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

set slices [row_slices]
set first [lindex $slices 0]
set last [lindex $slices end]

# Put the ring and scan ends under slice 0's inputs and slice 11's outputs
for {set bit 0} {$bit < 16} {incr bit} {
  place_south_port "ring_in\[$bit\]" [slice_pin_x $first "ring_in\[$bit\]"]
  place_south_port "ring_out\[$bit\]" [slice_pin_x $last "ring_out\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  place_south_port "scan_in\[$bit\]" [slice_pin_x $first "scan_in\[$bit\]"]
  place_south_port "scan_out\[$bit\]" [slice_pin_x $last "scan_out\[$bit\]"]
}

# Put the clocks and the scan controls in the middle of the south edge
set middle [expr {$width / 2.0}]
set offset -0.72
foreach port {clk ring_clk scan_en scan_mode} {
  place_south_port $port [expr {$middle + $offset}]
  set offset [expr {$offset + 0.48}]
}

# Put each slice's resets under its reset pins, and its decisions under its channel, in the order of
# the slice's pins from south to north
set decision_pins {dec_valid dec_final}
for {set bit 0} {$bit < 72} {incr bit} {
  lappend decision_pins "dec_data\[$bit\]"
}
set k 0
foreach inst $slices {
  place_south_port "rst_n\[$k\]" [slice_pin_x $inst rst_n]
  place_south_port "ring_rst_n\[$k\]" [slice_pin_x $inst ring_rst_n]
  set x [expr {[lindex $slice_x $k] - $decision_inset - ([llength $decision_pins] - 1) * $decision_step}]
  foreach pin $decision_pins {
    if {[regexp {^dec_data\[([0-9]+)\]$} $pin -> bit]} {
      set port "dec_data\[[expr {72 * $k + $bit}]\]"
    } else {
      set port "$pin\[$k\]"
    }
    place_south_port $port $x
    set x [expr {$x + $decision_step}]
  }
  incr k
}

# Put each stream port on its slice's pin, where the demodulator abuts in the notch. The port's shape is
# the pin's own, so the two meet without a wire: a stub toward the face would stand closer to the notch than
# the end-of-line keep-out allows, since the pin is only 0.096 um inside the face.
set stream_ports 0
set k 0
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(s_axis_[a-z]+)(\[([0-9]+)\])?$} $pin -> bus - bit]} {
      continue
    }
    set widths {s_axis_tdata 256 s_axis_tuser 4 s_axis_tvalid 1 s_axis_tlast 1}
    set index [expr {[dict get $widths $bus] * $k + ($bit eq "" ? 0 : $bit)}]
    set bterm [$block findBTerm "$bus\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] ne [$iterm getNet]} {
      error "pins: no port of the row drives $pin of [$inst getName]"
    }
    set shapes [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
    if {[llength $shapes] != 1} {
      error "pins: $pin of [$inst getName] has [llength $shapes] shapes"
    }
    set shape [lindex $shapes 0]
    set box [odb::Rect]
    $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    [$inst getTransform] apply $box
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
    incr stream_ports
  }
  incr k
}
puts "pins: $stream_ports stream ports on their slices' pins"

# Stop on a port left without a place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    puts "pins: [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  error "pins: $unplaced ports have no place"
}
