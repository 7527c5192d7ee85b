# Open stream port case

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)

# Take slice 5's s_axis_tdata[17] off the net of port s_axis_tdata[1297], as a port left open would be
proc open_port {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq {g_slice[5].u_discriminator}} {
      set iterm [$inst findITerm {s_axis_tdata[17]}]
      puts "case: s_axis_tdata\[17\] of slice 5 left off [[$iterm getNet] getName]"
      $iterm disconnect
      return
    }
  }
  error "case: no slice 5"
}

# Layout
read_def $::env(DEF)
open_port
write_def $::env(CASE).def
puts "case: wrote $::env(CASE).def"
odb::dbChip_destroy [[ord::get_db] getChip]

# Netlist
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
open_port
write_verilog $::env(CASE).v
puts "case: wrote $::env(CASE).v"
