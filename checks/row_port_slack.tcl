# Feedline row port slack on the slices' timing views

set start_time [clock seconds]
set release $::env(RELEASE)
set mode $::env(MODE)
set corner $::env(CORNER)
file mkdir $::env(OUT)
source [file join [file dirname [info script]] row_timing_groups.tcl]
record session views $release $mode $corner
record input row_netlist $::env(ROW_NETLIST)
record input row_parasitics $::env(ROW_SPEF)

foreach input {SLICE_LIB ROW_NETLIST SDC_FILE} {
  if {![file exists $::env($input)]} {
    fault "no [string tolower $input] $::env($input)"
    record end
    exit 1
  }
}
set row_spef $::env(ROW_SPEF)
if {![file exists $row_spef]} {
  fault "no row parasitics $row_spef, so the row's wires are left out of every figure"
  set row_spef ""
}

# Cells, the slices' view of this corner, and the row
suppress_msg 1212
read_kit $corner
read_liberty $::env(SLICE_LIB)
puts "views: reading $::env(ROW_NETLIST) with $::env(SLICE_LIB)"
read_verilog $::env(ROW_NETLIST)
link_design feedline_row
if {$row_spef ne ""} {
  read_spef $row_spef
  puts "views: read row parasitics $row_spef"
}

# Row constraints of the level and mode, with the clocks propagated
set ::env(SLICE_RELEASE) $release
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
puts "views: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)

foreach side {max min} {
  record worst all $side [ps [sta::worst_slack_cmd $side]]
}
record_groups $mode 0

# Clock arrival at every slice's clock pins
foreach clock {clk ring_clk} {
  for {set k 0} {$k < $slice_count} {incr k} {
    set pin [get_pins "g_slice\\\[$k\\\].u_discriminator/$clock"]
    record clock_pin $clock $k [format %.1f [get_property $pin arrival_min_rise]] \
      [format %.1f [get_property $pin arrival_max_rise]]
  }
}

record end
puts "views: $release $mode $corner done in [expr {[clock seconds] - $start_time}] s"
