# File cell outside its fence

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Move the first address register of the file 10 um west of its fence, as a legalizer that ran
# without the region would
set region [$block findRegion accumulator_file]
set fence [lindex [$region getBoundaries] 0]
foreach inst [$block getInsts] {
  if {[string match {u_accumulator_file.address_register*} [string map {\\ {}} [$inst getName]]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {[$fence xMin] - 10 * [$block getDbUnitsPerMicron]}] $y
    puts "case: moved [$inst getName] out of the fence"
    break
  }
}

write_def $::env(CASE)
puts "case: wrote $::env(CASE)"
