# Layout picture

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, coloured by unit, macros, pins and the fence, without the supply grid. A routed layout
# shows its signal and clock wires too.
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  if {[info exists ::env(ROUTED)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach patterns [expr {[info exists ::env(HIGHLIGHT)] ? {} : $::picture_groups}] {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $group
    }
    incr group
  }

  # Mark only the cells that a list names, such as an ECO's
  if {[info exists ::env(HIGHLIGHT)]} {
    set channel [open $::env(HIGHLIGHT)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    foreach name $names {
      select -type Inst -name [string map {[ \\[ ] \\] * \\* ? \\?} $name] -highlight $group
    }
    puts "picture: [llength $names] cells of $::env(HIGHLIGHT) marked"
  }

  # Mark the nets that a list names, such as those an ECO routed
  if {[info exists ::env(HIGHLIGHT_NETS)]} {
    set channel [open $::env(HIGHLIGHT_NETS)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    incr group
    foreach name $names {
      select -type Net -name [string map {[ \\[ ] \\] * \\* ? \\?} $name] -highlight $group
    }
    puts "picture: [llength $names] nets of $::env(HIGHLIGHT_NETS) marked"
  }
  gui::clear_selections
  puts "picture: writing $::env(PICTURE)"
  save_image -width 900 $::env(PICTURE)
}

# Draw offscreen, since the view settings apply only inside the viewer
gui::show draw_picture false
