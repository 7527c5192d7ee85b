# Feedline row floorplan

source $::env(FLOW_DIR)/lib/load.tcl
source $flow_dir/$design/views.tcl

read_row_views SS
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]

# Slice box and notch, from the abstract's obstruction on M1, which covers the L
set slice [$db findMaster $slice_master]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set notch_x $slice_width
set notch_y $slice_height
foreach obstruction [$slice getObstructions] {
  if {[[$obstruction getTechLayer] getName] ne "M1"} {
    continue
  }
  set x1 [expr {[$obstruction xMax] / double($dbu)}]
  set y1 [expr {[$obstruction yMax] / double($dbu)}]
  if {$y1 >= $slice_height - 0.001} {
    set notch_x [expr {min($notch_x, $x1)}]
  } else {
    set notch_y [expr {min($notch_y, $y1)}]
  }
}
if {$notch_x >= $slice_width || $notch_y >= $slice_height} {
  error "floorplan: no notch found in the abstract of $slice_master"
}
set channel [expr {$slice_pitch - $slice_width}]
puts [format "floorplan: slice %.3f x %.3f um, notch from (%.3f %.3f), pitch %.2f um, channel %.2f um" \
  $slice_width $slice_height $notch_x $notch_y $slice_pitch $channel]

# Outline: the south margin under all slices, the channel west of each slice, and each slice's L,
# leaving its notch open to the north (the last one to the east too)
set slice_x {}
for {set k 0} {$k < $slice_count} {incr k} {
  lappend slice_x [expr {$first_slice_x + $k * $slice_pitch}]
}
set width [expr {[lindex $slice_x end] + $slice_width}]

# Widen the outline to the next whole site past the last slice, so that the core holds it
set site_width 0.054
set width [expr {$core_margin + ceil(($width - $core_margin) / $site_width - 1e-6) * $site_width}]
set height [expr {$south_margin + $slice_height}]
set notch_bottom [expr {$south_margin + $notch_y}]
set die [list 0 0 $width 0]
for {set k [expr {$slice_count - 1}]} {$k >= 0} {incr k -1} {
  set x [lindex $slice_x $k]
  set east [expr {$k == $slice_count - 1 ? $width : $x + $slice_width}]
  lappend die $east $notch_bottom [expr {$x + $notch_x}] $notch_bottom [expr {$x + $notch_x}] $height
  if {$k > 0} {
    set west_channel [expr {[lindex $slice_x [expr {$k - 1}]] + $slice_width}]
    lappend die $west_channel $height
  }
}
lappend die 0 $height
puts [format "floorplan: row %.2f x %.2f um, bounding box %.0f um2, %d corners" $width $height \
  [expr {$width * $height}] [expr {[llength $die] / 2}]]

# Core: the outline less a margin on its south and west edges. Rows under the slices go with the
# slices' halos, which keep the margin's top row and the channels' cells clear of each slice.
set core {}
foreach {x y} $die {
  lappend core [expr {max($x, $core_margin)}] [expr {max($y, $core_margin)}]
}
initialize_floorplan -die_area $die -core_area $core -site $site
source $tracks_script

# Keep the rows of the south margin alone, a row short of the slices so that the top rails stay clear of
# them. The channels carry wires only.
set row_top [expr {$south_margin - $slice_halo}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > round($row_top * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: [llength [$block getRows]] rows in the south margin, $removed rows above it removed"

# Slices upright in ring order, their south edges on the margin
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  if {![regexp {^g_slice\[([0-9]+)\]\.u_discriminator$} [string map {\\ {}} [$inst getName]] -> k]} {
    error "floorplan: unexpected slice instance [$inst getName]"
  }
  dict set slices $k $inst
}
if {[dict size $slices] != $slice_count} {
  error "floorplan: [dict size $slices] slices, expected $slice_count"
}
for {set k 0} {$k < $slice_count} {incr k} {
  set inst [dict get $slices $k]
  place_macro -macro_name [$inst getName] -location [list [lindex $slice_x $k] $south_margin] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Taps along the margin's rows
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Pins
source $flow_dir/$design/pins.tcl

# Grid
source $flow_dir/$design/pdn.tcl

require_legal_macros {R0}
save_stage 2_floorplan
require_supplies $power_net $ground_net
