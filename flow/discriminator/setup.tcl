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
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# Estimate clock wires on M5, whose resistance is well under the kit's default for clocks
set clock_wire_layer M5

# Supplies and routing layers
set power_net VDD
set ground_net VSS
set signal_layers M2-M7
set top_signal_layer M7
set supply_layers {M8 M9}

# Outline targets
set utilization 0.54
set notch_share 0.30
set notch_share_range {0.27 0.33}
set arm_min 80.0

# Size the outline from this cell area after scan, or from the netlist's while it is empty. Give it a
# value at RTL freeze, so that the outline never changes after.
set sizing_cell_area ""

# Macro keep-outs and core margin
set core_margin 0.54
set macro_halo 1.0
set macro_channel 8.0
set capture_strip 8.0
set tap_distance 25.0
set stack_gap 0.96
set notch_pin_inset 0.096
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
set file_density 0.60
set file_fence_height 0.6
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

# Placement
set place_density 0.65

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
