# Slice clock insertion

# Read one release's signed-off slice at one corner
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  foreach {group release} $groups {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(SLICE_NETLIST)
link_design discriminator
read_spef $::env(SLICE_SPEF)

# Read the functional constraints without the port drivers, as the slice's timing views were written, so
# that the clock pin's arrival is zero
set copy_dir $::env(OUT_DIR)/constraints
file mkdir $copy_dir
foreach source [glob constraints/*.sdc] {
  set channel [open $source]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open $copy_dir/[file tail $source] w]
  puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
  close $channel
}
set ::clock_tree_built 1
read_sdc $copy_dir/[file tail $::env(SLICE_SDC)]
source /opt/signoff/sdc.tcl

# Print the mean arrival at the registers of each clock in ps, which the slice's port budgets count from
foreach clock {clk ring_clk} {
  set arrival [mean_clock_arrival $clock]
  if {![string is double -strict $arrival] || $arrival <= 0} {
    error "insertion: no mean arrival for $clock at $corner"
  }
  puts [format "insertion: %s %s %.1f" $corner $clock $arrival]
}
