# Discriminator floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_master [floorplan_site $site]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set wide_master [$db findMaster fakeram_256x128]
set narrow_master [$db findMaster fakeram_256x64]
set macro_width [expr {[$wide_master getWidth] / double($dbu)}]
set macro_height [expr {[$wide_master getHeight] / double($dbu)}]
set narrow_height [expr {[$narrow_master getHeight] / double($dbu)}]

# Arms

# Give the matrix arm an upright bank, its halo, the capture strip under the notch and the core margins
set east_arm [snap_up [expr {$macro_height + $macro_halo + $capture_strip + 2 * $core_margin}] $row_height]

# Give the weight arm two macro columns facing one channel, a halo, the strip beside the notch and the
# core margins. Each column stacks a lane's 256x64 under its 256x128 and runs past the inner
# corner into the south band.
set column_height [expr {$macro_height + $stack_gap + $narrow_height}]
set weight_least [snap_up [expr {2 * $macro_width + $macro_channel + $macro_halo + $west_strip + 2 * $core_margin}] $site_width]

# The west edge must hold the column and, below it, the row of decision pins
set decision_count 74
set decision_row [expr {($decision_count - 1) * $decision_step + 2 * $decision_inset}]
set height_least [expr {2 * $core_margin + $column_height + $macro_halo + $decision_row}]
puts [format "floorplan: matrix arm %.2f um, weight arm at least %.2f um, box at least %.2f um tall" \
  $east_arm $weight_least $height_least]

# Area of the L

# Count flops at their scan twins' area, since the swap follows
set netlist_area [area_after_scan]
if {$sizing_cell_area eq ""} {
  set cell_area $netlist_area
} else {
  set cell_area $sizing_cell_area
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set l_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "floorplan: netlist cells %.0f um2 after scan, sized for %.0f um2, macros %.0f um2, L %.0f um2 at %.0f%%" \
  $netlist_area $cell_area $macro_area $l_area [expr {100 * $utilization}]]

# Solve the bounding box at the notch share. A thin weight arm gives a short, wide box, so widen the arm
# a site at a time until the box is tall enough for the column over the decision pins.
set outline {}
for {set north_arm $weight_least} {$north_arm < 2 * $weight_least} {set north_arm [expr {$north_arm + $site_width}]} {
  set outline [solve_outline $l_area $notch_share $east_arm $north_arm]
  if {$outline ne "" && [lindex $outline 1] >= $height_least} {
    break
  }
  set outline {}
}
if {$outline eq ""} {
  error "floorplan: no L of [format %.0f $l_area] um2 with a [expr {100 * $notch_share}]% notch holds the weight columns"
}
lassign $outline width height
set width [snap_near $width $site_width]
set height [snap_up $height $row_height]
set notch_width [expr {$width - $north_arm}]
set notch_height [expr {$height - $east_arm}]
set share [expr {$notch_width * $notch_height / ($width * $height)}]
set l_area [expr {$width * $height - $notch_width * $notch_height}]
puts [format "floorplan: weight arm %.3f um, box %.3f x %.3f um (%.0f um2), notch %.3f x %.3f um (%.1f%%), L %.0f um2, utilization %.1f%%" \
  $north_arm $width $height [expr {$width * $height}] $notch_width $notch_height [expr {100 * $share}] $l_area \
  [expr {100 * ($cell_area + $macro_area) / $l_area}]]

# Outline, and rows inside a margin that keeps the outer rails' vias within the die
set die [list 0 0 $width 0 $width $east_arm $north_arm $east_arm $north_arm $height 0 $height]
set inner_width [expr {$width - $core_margin}]
set inner_east [expr {$east_arm - $core_margin}]
set inner_north [expr {$north_arm - $core_margin}]
set inner_height [expr {$height - $core_margin}]
set core [list $core_margin $core_margin $inner_width $core_margin $inner_width $inner_east \
  $inner_north $inner_east $inner_north $inner_height $core_margin $inner_height]
initialize_floorplan -die_area $die -core_area $core -site $site
source $tracks_script

# Macros

# Find each macro by its master and its role in the name, read without escapes
set macros [dict create]
foreach {role spec} $macro_roles {
  lassign $spec master pattern
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $role matches [llength $found] instances of $master"
  }
  dict set macros $role [lindex $found 0]
}

# Stand the weight columns at the north edge, lane A's facing east and lane B's facing west across one
# channel, each 256x64 under its 256x128. MY and R0 keep each macro's read outputs at its bottom, so the
# 256x64's outputs sit at the channel's mouth and the 256x128's just above them. With the 256x128 at the
# mouth instead, its lane's read registers left the channel for the west strip. Leave a gap between
# the two macros of a column, since abutting macros put their supply bars too close.
set lane_b_x [expr {$core_margin + $macro_width + $macro_channel}]
set wide_bottom [expr {$inner_height - $macro_height}]
set weight_bottom [expr {$wide_bottom - $stack_gap - $narrow_height}]
place_upright [dict get $macros lane_a_wide] $core_margin $wide_bottom MY down
place_upright [dict get $macros lane_a_narrow] $core_margin $weight_bottom MY down
place_upright [dict get $macros lane_b_wide] $lane_b_x $wide_bottom R0 down
place_upright [dict get $macros lane_b_narrow] $lane_b_x $weight_bottom R0 down

# Stand the matrix banks in the south-east corner, facing one channel.
# R180 and MX put the read outputs at the top, where the channel opens toward the MAC lanes.
set matrix_west [expr {$inner_width - 2 * $macro_width - $macro_channel}]
place_upright [dict get $macros matrix_bank0] $matrix_west $core_margin R180 up
place_upright [dict get $macros matrix_bank1] [expr {$inner_width - $macro_width}] $core_margin MX up

# Cut rows around the halos and place taps, with a tap cell as the end cap of every row piece so that
# the short rows in the channels get one too
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep room in each channel for the hold buffers of the SRAM inputs that face it. Leave the rows' end
# caps out of the partial blockage, since fixed cells under one fail the placement check.
set hold_master [$db findMaster $hold_buffer_master]
set hold_area [expr {[$hold_master getWidth] * [$hold_master getHeight] / double($dbu) / $dbu}]
set channels [list \
  [list $matrix_west $core_margin $macro_height {matrix_bank0 matrix_bank1}] \
  [list $core_margin $weight_bottom $column_height {lane_a_wide lane_a_narrow lane_b_wide lane_b_narrow}]]
foreach channel $channels {
  lassign $channel x y length roles
  set inputs 0
  foreach role $roles {
    foreach mterm [[[dict get $macros $role] getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"} {
        incr inputs
      }
    }
  }
  set x0 [expr {$x + $macro_width + $macro_halo + 0.5}]
  set x1 [expr {$x + $macro_width + $macro_channel - $macro_halo - 0.5}]
  set y1 [expr {$y + $length}]
  set room [expr {$inputs * $hold_buffers_per_input * $hold_area}]
  set density [expr {int(100.0 * (1.0 - $room / (($x1 - $x0) * ($y1 - $y))))}]
  create_blockage -region [list $x0 $y $x1 $y1] -max_density $density
  puts [format "floorplan: channel of %s keeps %.0f um2 for %d inputs, cells to %d%%" [join $roles " and "] $room $inputs $density]
}

# Pins

# Describe each edge by its layer, the axis it runs along, its place across that axis, the inward side
# and the inset. Stop the notch pins a track short of the faces, since the router's checker reads the
# notch as an obstruction and marks pins that touch it.
set south_edge {M5 x 0 1 0}
set west_edge {M4 y 0 1 0}
set notch_south_face [list M5 x $east_arm -1 $notch_pin_inset]
set notch_west_face [list M4 y $north_arm -1 $notch_pin_inset]

# Put tones 0-3 on the notch's south face, from the inner corner eastward
set tones_low {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend tones_low "s_axis_tdata\[$bit\]"
}
place_port_row $notch_south_face $tones_low [expr {$north_arm + 2.0}] $stream_pin_step

# Put the stream controls at the foot of the notch's west face, next to the inner corner and both
# capture strips, then tones 4-7 above them
set stream_west {s_axis_tvalid s_axis_tlast}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend stream_west "s_axis_tuser\[$bit\]"
}
for {set bit 128} {$bit < 256} {incr bit} {
  lappend stream_west "s_axis_tdata\[$bit\]"
}
place_port_row $notch_west_face $stream_west [expr {$east_arm + 2.0}] $stream_pin_step

# Put the decisions on the west edge below the weight columns, next to the decide unit
set decisions {dec_valid dec_final}
for {set bit 0} {$bit < 72} {incr bit} {
  lappend decisions "dec_data\[$bit\]"
}
if {[llength $decisions] != $decision_count} {
  error "floorplan: [llength $decisions] decision ports, sized for $decision_count"
}
place_port_row $west_edge $decisions [expr {$core_margin + $decision_inset}] $decision_step

# Put the ring and scan inputs at the west end of the south edge and the outputs at the east end,
# in one order, so that abutting slices connect without crossing
set ring_step 0.48
set inputs {}
set outputs {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend inputs "ring_in\[$bit\]"
  lappend outputs "ring_out\[$bit\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend inputs "scan_in\[$bit\]"
  lappend outputs "scan_out\[$bit\]"
}
place_port_row $south_edge $inputs 2.0 $ring_step
place_port_row $south_edge $outputs [expr {$matrix_west - $macro_halo - 2.0 - $ring_step * [llength $outputs]}] $ring_step

# Put the clocks near the middle of the south edge, between the resets and the test controls
set middle [expr {$width / 2.0}]
place_port_row $south_edge {ring_rst_n ring_clk} [expr {$middle - 8.0}] 4.0
place_port_row $south_edge {clk rst_n scan_en scan_mode} $middle 4.0

# Scan flops
scan_swap $scan_enable_port

# Accumulator file fence

# Size the fence from the file's cells, within its share of the rows
set file_insts {}
set file_area 0.0
foreach inst [$block getInsts] {
  if {[regexp $file_instance_pattern [$inst getName]]} {
    lappend file_insts $inst
    set master [$inst getMaster]
    set file_area [expr {$file_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set file_logic 0
foreach inst $file_insts {
  if {[$inst findITerm CLK] eq "NULL"} {
    incr file_logic
  }
}
if {$file_logic == 0} {
  error "floorplan: no logic cell matches $file_instance_pattern; synthesis must keep the file's names on its gates"
}
set row_area [row_area]
set fence_area [expr {min($file_area / $file_density, $file_share_max * $row_area)}]

# Stand it against lane B's weight column, up to the capture strip at the inner corner, between the
# scoring lanes to the south-west and the MAC lanes to the east. Lower down, it left the corner free, and
# the scoring lanes, the weight read registers and the stride buffer all crowded into it.
set fence_height [snap_near [expr {$file_fence_height * $east_arm}] $row_height]
set fence_width [snap_up [expr {$fence_area / $fence_height}] $site_width]
set fence_top [snap_near [expr {$inner_east - $capture_strip}] $row_height]
set fence_west [snap_up [expr {$lane_b_x + $macro_width + $macro_halo + $fence_gap}] $site_width]
set fence_box [list $fence_west [expr {$fence_top - $fence_height}] [expr {$fence_west + $fence_width}] $fence_top]
set region [odb::dbRegion_create $block accumulator_file]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value $fence_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region accumulator_file]
foreach inst $file_insts {
  $group addInst $inst
}
puts [format "floorplan: file fence %.2f x %.2f um at (%.2f %.2f), %d cells of %.0f um2, %.1f%% of %.0f um2 of rows" \
  $fence_width $fence_height {*}[lrange $fence_box 0 1] [llength $file_insts] $file_area \
  [expr {100 * $fence_width * $fence_height / $row_area}] $row_area]

# Power grid
source $flow_dir/$design/pdn.tcl
