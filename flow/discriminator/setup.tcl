# Discriminator layout settings

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
set slow_libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_*.lib*]]

# Fast corner views of the same releases as the slow ones, since the kit holds a second, later FF view of the
# simple cells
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

# Estimate clock wires on M5, whose resistance is well under the kit's default for clocks
set clock_wire_layer M5

# Supplies and routing layers. M1 holds the cells' pins and rails, so signals start on M2.
set power_net VDD
set ground_net VSS
set signal_layers M2-M7
set trunk_layers M5-M7
set top_signal_layer M7
set supply_layers {M8 M9}

# Outline targets
set utilization 0.54
set notch_share 0.30
set notch_share_range {0.27 0.33}

# Size the outline from this cell area after scan, or from the netlist's while it is empty. It holds
# the frozen netlist's area from RTL freeze on, so the outline never changes after.
set sizing_cell_area 4114

# Macro keep-outs and core margin
set core_margin 0.54
set macro_halo 1.0
set macro_channel 8.0
set capture_strip 8.0

# The strip beside the notch's west face also carries the west face's transport stage and its wires
# south past the inner corner. At 12.1 um the first global route of this outline overflowed by one
# vertical track at its foot.
set west_strip 14.0
set tap_distance 25.0
set stack_gap 0.96
set notch_pin_inset 0.096

# Decision pins on the west edge, every tenth M4 track from 2 um above the core margin
set decision_step 0.48
set decision_inset 2.0

# Stream pin step along the notch faces. At 0.384 um the last global route overflowed by one vertical track
# beside the west face's pin row, so the rows spread over 61 and 64 um of the 87 and 103 um faces.
set stream_pin_step 0.48
set hold_buffer_master BUFx2_ASAP7_75t_R

set hold_buffers_per_input 5

# Macro roles by instance name
set macro_roles {
  matrix_bank0  {fakeram_256x128 {matrix.*bank\[0\]}}
  matrix_bank1  {fakeram_256x128 {matrix.*bank\[1\]}}
  lane_a_wide   {fakeram_256x128 {weight.*lane\[0\].*wide}}
  lane_b_wide   {fakeram_256x128 {weight.*lane\[1\].*wide}}
  lane_a_narrow {fakeram_256x64  {weight.*lane\[0\].*narrow}}
  lane_b_narrow {fakeram_256x64  {weight.*lane\[1\].*narrow}}
}

# Accumulator file fence
set file_instance_pattern {^u_accumulator_file[./]}
set file_density 0.45
set file_fence_height 0.6
set fence_gap 1.0
set file_share_max 0.12

# Scan chains
set core_clock clk
set ring_clock ring_clk
set core_chains 7
set ring_chains 1
set synchronizer_first_stage_pattern {first_stage}
set scan_enable_port scan_en
set scan_column_width 10.0
set scan_gate_master AND2x2_ASAP7_75t_R

# Buffer at every port that switches
set port_buffer_master BUFx2_ASAP7_75t_R

# Placement
set place_density 0.65

# Repair margins in ps. Hold keeps 10 ps in hand on placed wires and 3 ps on global routes, which came within
# a few ps of the extracted wires; 10 ps there cost 765 buffers on ends that already met hold.
set setup_margin 0
set hold_margin 10
set routed_hold_margin 3
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Global routing capacity kept back on each layer: 0.3 on M2 and M4, which carry most of the ways into the
# cells' pins, less above. More on M3 and M5 to M7 left single-track overflows over the stride buffer, the
# file and the MAC lanes, and at the weight macros' edges, where M6 alone crosses a macro between straps.
set layer_adjustments {M2 0.3 M3 0.15 M4 0.3 M5 0.1 M6 0.1 M7 0.1}

# Spend up to 100 rounds on overflow, where the stock route ends early with single tracks left
set congestion_iterations 100

# Start detailed routing only from global routes whose setup slack at SS is no worse than this, in ps
set route_start_slack -10

# Overflowing global-route places that detailed routing may start from. Two are allowed: where the
# weight channel's wires cross lane B's column on M6, the gcell at the column's east edge is counted with
# the macro's blocked tracks, and the global route leaves 15 wires in it against 12 or 13 tracks.
set route_start_overflow 2

# Detailed routing time limit in seconds; a route that has not closed by then is stopped
set route_time_limit 1800

# Slack in ps under which the ECO on the routed layout mends an end. Hold keeps 8 ps beyond its 8 ps of
# uncertainty: at 3 ps the second outline signed off with 3.6 ps on a scan input at FF.
set eco_setup_margin 0
set eco_hold_margin 8

# Layouts for the GDS merge. The SRAMs have no layout and stay black boxes with their abstract's pins.
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach vt {R L SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set empty_cells {^fakeram_}

# Fill, and the cells that the final netlist leaves out
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_masters [list $tap_master {*}$filler_masters]

# Picture colours by unit, one group of name patterns a colour
set picture_groups {
  {u_accumulator_file*}
  {gen_lane*}
  {u_score_lane_*}
  {u_stream_input*}
  {u_matrix_memory* u_weight_memory*}
  {u_decide*}
  {u_write_back*}
  {u_ring_agent* u_ring_bridge* u_control_status*}
}
