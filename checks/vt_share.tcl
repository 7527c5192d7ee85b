# Threshold voltage shares

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source checks/pending.tcl

# The specification's limit on SLVT instances
set slvt_max 0.35
set flavours {R RVT L LVT SL SLVT}

# Read a DEF or a netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(DEF)]} {
  set source $::env(DEF)
  puts "vt: reading $source"
  read_def $source
} else {
  set source $::env(NETLIST)
  puts "vt: reading $source"
  read_verilog $source
  link_design $::env(DESIGN)
}

# Count the kit's cells by flavour, leaving out macros and the cells that have no logic
set counts [dict create]
set total 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  dict incr counts [dict get $flavours $suffix]
  incr total
}
puts "vt: $total logic cells, $physical tap, fill and decap cells left out"
foreach flavour {RVT LVT SLVT} {
  set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
  set share [expr {$total ? double($count) / $total : 0.0}]
  dict set shares $flavour $share
  puts [format "vt: %-4s %6d cells, %5.1f%%" $flavour $count [expr {100 * $share}]]
}

judge vt_share [expr {$total > 0 && [dict get $shares SLVT] <= $slvt_max}] "SLVT share" \
  [format "%.1f%% of %d instances, at most %.0f%%" [expr {100 * [dict get $shares SLVT]}] $total [expr {100 * $slvt_max}]]
finish "vt share"
