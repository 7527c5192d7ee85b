# Feedline row picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

# Draw the slices, the row's cells and its signal and clock wires, without the supply grid; with AREA set,
# only that window of the row, in um
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Net -name dec_* -highlight 0
  select -type Net -name clk* -highlight 1
  select -type Net -name ring_* -highlight 2
  select -type Net -name scan_* -highlight 3
  gui::clear_selections
  puts "picture: writing $::env(PICTURE)"
  if {[info exists ::env(AREA)]} {
    save_image -area $::env(AREA) -width 900 $::env(PICTURE)
  } else {
    save_image -width 1400 $::env(PICTURE)
  }
}

# Draw offscreen, since the view settings apply only inside the viewer
gui::show draw_picture false
