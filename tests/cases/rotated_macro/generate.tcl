# Turned macro case

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Keep the outline, the pins and the macros, and drop the rest so that the case stays small
set dropped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
puts "case: dropped $dropped cells, the grid and the rows"

# Turn the east matrix bank a quarter, as a floorplan that lays it along the arm would
lassign [dict get $macro_roles matrix_bank1] master pattern
foreach inst [$block getInsts] {
  if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus $status
    puts "case: turned [$inst getName] to R90"
  }
}

write_def $::env(CASE)
puts "case: wrote $::env(CASE)"
