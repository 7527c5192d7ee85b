# SLVT-heavy layout

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set db [ord::get_db]

# Swap every second logic cell that has an SLVT twin to that twin, as a repair that spent the
# fast cells freely would
set swapped 0
set seen 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [incr seen] % 2 == 0} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "case: swapped $swapped cells to SLVT"

write_def $::env(CASE)
puts "case: wrote $::env(CASE)"
