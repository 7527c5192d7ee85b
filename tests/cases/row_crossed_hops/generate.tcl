# Crossed scan hops case

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Cross bits 2 and 3 of the scan hop into slice 6, as a row that wires the bus in the wrong order would
set slice "NULL"
foreach inst [[ord::get_db_block] getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {g_slice[6].u_discriminator}} {
    set slice $inst
  }
}
if {$slice eq "NULL"} {
  error "case: no slice 6"
}
set first [$slice findITerm {scan_in[2]}]
set second [$slice findITerm {scan_in[3]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "case: slice 6 scan_in\[2\] on [$second_net getName], scan_in\[3\] on [$first_net getName]"

write_verilog $::env(CASE)
puts "case: wrote $::env(CASE)"
