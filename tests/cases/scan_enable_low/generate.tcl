# Scan flop held out of shift

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# Tie the scan enable of the first scan flop by name to a new tie-low cell. Its chain stays whole
# for a trace that follows scan inputs, but the flop captures its functional input in shift.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend flops [list [$inst getName] $inst]
  }
}
set flop [lindex [lsort -index 0 $flops] 0 1]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_scan_enable_tie]
set net [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L] connect $net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net
puts "case: scan enable of [$flop getName] tied low"

write_verilog $::env(CASE)
puts "case: wrote $::env(CASE)"
