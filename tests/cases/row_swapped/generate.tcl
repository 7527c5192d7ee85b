# Swapped slices case

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]

# Trade the places of slices 3 and 4, as a floorplan that placed them by a wrong index would
set slices [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_slice\[([34])\]\.u_discriminator$} [string map {\\ {}} [$inst getName]] -> k]} {
    dict set slices $k $inst
  }
}
if {[dict size $slices] != 2} {
  error "case: slices 3 and 4 not found"
}
set first [dict get $slices 3]
set second [dict get $slices 4]
set first_place [$first getLocation]
set second_place [$second getLocation]
foreach {inst place} [list $first $second_place $second $first_place] {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$place
  $inst setPlacementStatus $status
  puts "case: moved [$inst getName] to $place"
}

write_def $::env(CASE)
puts "case: wrote $::env(CASE)"
