# Feedline row layout settings

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set slow_libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_*.lib*]]
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$release
  }
}
set corner_libs [dict create SS $slow_libs FF $fast_libs]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
set clock_wire_layer M5

# Slice views. The row's layout is made with release 2.1's abstract and timing views, whose abstract
# equals release 1.1's (the flow stops otherwise), and 2.1's 0.8 ns clock binds the row's setup.
set slice_master discriminator
set slice_views $::env(SLICE_VIEWS)
set macro_lefs [list $::env(SLICE_ACCESS_LEF)]
set slice_libs [dict create SS $slice_views/${slice_master}_SS.lib FF $slice_views/${slice_master}_FF.lib]

# Supplies and routing layers
set power_net VDD
set ground_net VSS
set signal_layers M2-M7
set top_signal_layer M7

# Slices and their channels. The pitch is a whole number of the slices' supply strap pitch (21.6 um), so
# that one grid pattern of M9 pairs lies on every slice's own straps and continues through the channels,
# and it keeps each slice's pins on the row's tracks up to M6. The south margin's 8.64 um is a whole number
# of rows and of the horizontal track pitches.
set slice_count 12
set slice_pitch 194.4
set first_slice_x 21.6
set south_margin 8.64
set core_margin 0.54
set tap_distance 25.0
set slice_halo 0.54

# Port pitches on the south edge
set decision_step 0.192
set decision_inset 0.5

# Supply straps: every slice strap is carried down to the south edge as a row supply pin, and the
# margin's cells reach them through a mesh over the margin
set strap_width 1.6

# Buffer at every port with room for one
set port_buffer_master BUFx2_ASAP7_75t_R

# Placement and repair
set place_density 0.5
set hold_margin 10
set routed_hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set layer_adjustments {M2 0.3 M3 0.15 M4 0.3 M5 0.1 M6 0.1 M7 0.1}
set route_time_limit 1800

# Layouts for the GDS merge
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach vt {R L SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set empty_cells {^fakeram_}
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_masters [list $tap_master {*}$filler_masters]

# Scan chains through the row: chains 0 to 6 on clk, chain 7 on ring_clk
set core_clock clk
set ring_clock ring_clk
set core_chains 7
set ring_chains 1
set scan_enable_port scan_en

# Clock trees to the slices' clock pins
set trunk_layers M5-M7
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set root_buffer BUFx24_ASAP7_75t_L
set tree_max_skew 20
set tree_max_slew 50
set tree_buffer_distance 150
