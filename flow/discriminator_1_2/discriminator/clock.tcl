# Discriminator clock plan

# Route the trunks on M5 to M7 and estimate them as M5, whose resistance is well under the kit's default
# for clock wires
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_wire_rc -clock -layer M5

# Build with low-threshold buffers, which keep insertion short at no cost to the SLVT share
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L

# Bound skew to 40 ps, inside the 50 ps (5% of the period) by which a port register may stray from the mean
# arrival that port budgets count from. Aim for 50 ps edges at SS, which leaves the 60 ps limit at typical.
set tree_max_skew 40
set tree_max_slew 50

# Insertion delay targets at SS, in ps
set insertion_targets {clk 260 ring_clk 200}

# Double spacing on the trunks, against crosstalk from the data wires beside them. Double width is left
# out, since the router tapers wide wires on M5 to M7 to the least width, whose vias it can't widen.
set trunk_rule clock_trunk
create_ndr -name $trunk_rule -spacing {M2:M7 *2}

# SRAM clock pins

# Clock each SRAM through a buffer of its own beside its clock pin, and have the tree builder take that
# buffer for a leaf, like a register. Left on the clock, the SRAMs came up to 80 ps after the earliest
# registers, and hung on the nearest register leaf they came 130 ps late, since their
# clock pins sit at the far end of the 84-um edge, where few registers are.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_buffers {}
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set clock_net [$pin getNet]
  $pin disconnect
  set buffer [place_buffer_beside $pin $sram_clock_buffer sram_clock_buffer_$index]
  [$buffer findITerm A] connect $clock_net
  set net [odb::dbNet_create [ord::get_db_block] sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend sram_buffers [list $buffer $pin]
  incr index
}
set_cts_config -leaf_gates [lmap entry $sram_buffers {[lindex $entry 0] getName}]
puts "clock: [llength $sram_buffers] SRAMs clocked through leaf buffers of their own"

# Trees

# Build one tree for each clock, clock gates balanced inside the register tree
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer -max_skew $tree_max_skew \
  -max_slew $tree_max_slew -apply_ndr none

# Put the SRAM buffers back beside their pins, where the builder's legalizing moved some of them away
foreach entry $sram_buffers {
  lassign $entry buffer pin
  place_buffer_beside $pin $sram_clock_buffer "" $buffer
}
detailed_placement

# Give the trunks their rule
set trunks [clock_trunk_nets]
foreach net $trunks {
  $net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule $trunk_rule]
}
puts "clock: [llength $trunks] trunk nets get $trunk_rule"
