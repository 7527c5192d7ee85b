# Release 2.1 ECO, tone mask on the spare cells of the grade's base

source $::env(FLOW_DIR)/lib/load.tcl
source $::env(FLOW_DIR)/lib/eco_edit.tcl
source $::env(FLOW_DIR)/lib/eco_spares.tcl

read_views
read_db $::env(START_DB)
set ::clock_tree_built 1
read_timing
read_spef $::env(ECO_PARASITICS)/SS.spef
source $::env(ECO_CONES)
file mkdir $results_dir/reports
set block [ord::get_db_block]
set tones 8

# Return a register of the layout by its RTL name, which synthesis extends with a cell suffix
proc register_inst {rtl_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$rtl_name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $rtl_name"
  }
  return [lindex $found 0]
}

# Return the inverted output of a register, the only output that the kit's flops have
proc register_qn {rtl_name} {
  return [pin_net_of [register_inst $rtl_name] QN]
}

# Check that the registers which the new netlist adds or changes are the ones this change maps: the mask
# bits, each tone's erasure flag in the decision unit and the return word's low bits
set expected_new {}
set expected_changed {}
for {set t 0} {$t < $tones} {incr t} {
  lappend expected_new "u_control_status.tone_mask\[$t\]"
  lappend expected_changed "u_decide.g_slot\[$t\].erased" "u_control_status.response_data\[$t\]"
}
set found_new [lsort [lmap entry $eco_new_registers {regsub {\$.*$} [lindex $entry 0] {}}]]
set found_changed [lsort [lmap entry $eco_changed_registers {regsub {\$.*$} [lindex $entry 0] {}}]]
if {$found_new ne [lsort $expected_new] || $found_changed ne [lsort $expected_changed]} {
  puts "eco: the new netlist adds $found_new"
  puts "eco: and changes $found_changed"
  error "eco: the registers that the new netlist adds or changes are not the ones this change maps"
}
puts "eco: the new netlist adds [llength $found_new] registers and changes [llength $found_changed], as mapped"

# Note the start, to list the nets whose pins change
set start_state [net_state]
set start_names [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
set spare_pool [free_spares]
dict for {master spares} $spare_pool {
  puts "eco: [llength $spares] free $master"
}

# Sources: the core's copy of the request, the executing flag, each domain's reset in the core domain
set executing_n [register_qn u_control_status.executing]
set opcode_n {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend opcode_n [register_qn "u_ring_bridge.request_opcode\[$bit\]"]
}
set address_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_n [register_qn "u_ring_bridge.request_address\[$bit\]"]
}
set core_reset_n [layout_net core_reset_n]
set ring_reset_n [layout_net bridge_reset_n]
set done_erased_n [register_qn u_decide.done_erased]

set control_names {}
foreach name [list u_control_status.executing u_ring_bridge.request_opcode\[0\] u_ring_bridge.request_address\[0\]] {
  lappend control_names [register_inst $name]
}
lassign [mean_place $control_names] control_x control_y
puts [format "eco: decode placed about (%.1f %.1f) um" $control_x $control_y]

set changes {}

# Add a gate on the spare of its master nearest a place, or on a spare already taken, and return its output net
proc gate {label master x y inputs {output ""} {inst ""}} {
  global changes
  if {$inst eq ""} {
    set inst [take_spare $master $x $y]
  }
  $inst setDoNotTouch 0
  if {$output eq ""} {
    set output [layout_net "tone_mask_$label" 1]
  }
  set pin_nets $inputs
  set pin_name [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "QN"}]
  lappend pin_nets $pin_name $output
  wire_spare $inst $pin_nets
  $inst setDoNotTouch 1
  lappend changes [list $label [$inst getName] [[$inst getMaster] getName] $pin_nets]
  return $output
}

# Address 2 with opcode 10x while executing: WRITE_REG (100) or READ_REG (101) of TONE_MASK. The read-back
# also waits for the core reset, which clears the return word in a cycle in which executing is still high.
set x $control_x
set y $control_y
set high_23 [gate address_23 NAND2x1_ASAP7_75t_R $x $y [list A [lindex $address_n 2] B [lindex $address_n 3]]]
set high_45 [gate address_45 NAND2x1_ASAP7_75t_R $x $y [list A [lindex $address_n 4] B [lindex $address_n 5]]]
set high_67 [gate address_67 NAND2x1_ASAP7_75t_R $x $y [list A [lindex $address_n 6] B [lindex $address_n 7]]]
set low_0 [gate address_0_opcode_1 NAND2x1_ASAP7_75t_R $x $y [list A [lindex $address_n 0] B [lindex $opcode_n 1]]]
set zero_2345 [gate address_2345 NOR2x1_ASAP7_75t_R $x $y [list A $high_23 B $high_45]]
set zero_67_0 [gate address_67_0 NOR2x1_ASAP7_75t_R $x $y [list A $high_67 B $low_0]]
set one_1 [gate address_1_executing NOR2x1_ASAP7_75t_R $x $y [list A [lindex $address_n 1] B $executing_n]]
set zeros_n [gate zeros NAND2x1_ASAP7_75t_R $x $y [list A $zero_2345 B $zero_67_0]]
set opcode_2 [gate opcode_2 NOR2x1_ASAP7_75t_R $x $y [list A $zeros_n B [lindex $opcode_n 2]]]
set select_n [gate select NAND2x1_ASAP7_75t_R $x $y [list A $opcode_2 B $one_1]]
set opcode_0 [gate opcode_0 INVx1_ASAP7_75t_R $x $y [list A [lindex $opcode_n 0]]]
set write_gate [gate write NOR2x1_ASAP7_75t_R $x $y [list A $select_n B $opcode_0]]
set read_ready_n [gate read_reset NAND2x1_ASAP7_75t_R $x $y [list A $opcode_0 B $core_reset_n]]
set read_gate [gate read NOR2x1_ASAP7_75t_R $x $y [list A $select_n B $read_ready_n]]
set write_n_gate [gate write_n INVx1_ASAP7_75t_R $x $y [list A $write_gate]]

# Buffer the selects, which reach all eight bits: from the x1 gates their slew cost 180 ps at SS
set write [gate write_buffer BUFx2_ASAP7_75t_R $x $y [list A $write_gate]]
set write_n [gate write_n_buffer BUFx2_ASAP7_75t_R $x $y [list A $write_n_gate]]
set read [gate read_buffer BUFx2_ASAP7_75t_R $x $y [list A $read_gate]]

# Clear while both resets are asserted in the core domain
set clear [gate clear NOR2x1_ASAP7_75t_R $x $y [list A $core_reset_n B $ring_reset_n]]

# Take the read-back gates first, the return word's bit with the least setup slack on the base first, each
# between its register and the gate that drives its data input: the gate adds to a path of the base
set read_back_spares [dict create]
set read_back_order {}
for {set t 0} {$t < $tones} {incr t} {
  set response [register_inst "u_control_status.response_data\[$t\]"]
  lappend read_back_order [list $t [get_property [get_pins "$response/D"] slack_max] $response]
}
foreach entry [lsort -real -index 1 $read_back_order] {
  lassign $entry t slack response
  set driver [[[[[$block findInst $response] findITerm D] getNet] getFirstOutput] getInst]
  lassign [mean_place [list $response [$driver getName]]] target_x target_y
  dict set read_back_spares $t [take_spare AO21x1_ASAP7_75t_R $target_x $target_y]
  puts [format "eco: return word bit %d, %.1f ps on the base, read back on %s" $t $slack \
    [[dict get $read_back_spares $t] getName]]
}

# Per tone: the mask bit and its next state, its term in the erasure and its read-back on the return word
for {set t 0} {$t < $tones} {incr t} {
  set erased [register_inst "u_decide.g_slot\[$t\].erased"]
  set response [register_inst "u_control_status.response_data\[$t\]"]
  set value_n [register_qn "u_ring_bridge.request_data\[$t\]"]

  # Take the erasure's gate beside the flag's register and the read-back beside the return word's
  lassign [mean_place [list $erased]] erased_x erased_y
  lassign [mean_place [list $response]] response_x response_y

  # Take the bit's flop first: its output keeps its scan net, which the bit's readers join
  set flop [take_spare {SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R} $x $y]
  set mask_n [[$flop findITerm QN] getNet]
  if {$mask_n eq "NULL"} {
    set mask_n [layout_net "tone_mask_n\[$t\]" 1]
    [$flop findITerm QN] connect $mask_n
  }
  # Drive the 60 um to the decision unit from a buffer beside the bit, since the flop alone broke the slew limit
  lassign [mean_place [list [$flop getName]]] flop_x flop_y
  set mask_far [gate mask_buffer_$t BUFx2_ASAP7_75t_R $flop_x $flop_y [list A $mask_n]]
  set erase [gate erase_$t NAND2x1_ASAP7_75t_R $erased_x $erased_y [list A $done_erased_n B $mask_far]]
  move_data_input $erased $erase

  set mask [gate mask_$t INVx1_ASAP7_75t_R $response_x $response_y [list A $mask_n]]
  set old_response [[[$block findInst $response] findITerm D] getNet]
  set response_d [layout_net "tone_mask_response_d\[$t\]" 1]
  move_data_input $response $response_d
  gate read_back_$t AO21x1_ASAP7_75t_R $response_x $response_y [list A1 $read A2 $mask B $old_response] $response_d \
    [dict get $read_back_spares $t]

  # Hold, load or clear the bit: D = !clear & (write ? value : mask)
  set keep_n [gate keep_$t AO22x1_ASAP7_75t_R $x $y [list A1 $write A2 $value_n B1 $write_n B2 $mask_n]]
  set next [gate next_$t NOR2x1_ASAP7_75t_R $x $y [list A $clear B $keep_n]]
  wire_spare $flop [list D $next]
  lappend changes [list bit_$t [$flop getName] [[$flop getMaster] getName] [list D $next QN $mask_n]]
}

# Nets whose pins changed lose their wires, and are the only ones to route. The router rips up the whole of
# such a net, so one that only gained a pin is rerouted in full, on the ECO's layers.
set changed_nets {}
set end_state [net_state]
dict for {name pins} $end_state {
  if {![dict exists $start_state $name] || [dict get $start_state $name] ne $pins} {
    lappend changed_nets $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set channel [open $results_dir/8_mask_nets.txt w]
puts $channel [join [lsort $changed_nets] \n]
close $channel
puts "eco: [llength $changed_nets] nets changed their pins and are to be routed"

# Write the change: the gates on spares, and the cells added, removed, resized or moved against the start,
# which must be none
set channel [open $::env(ECO_CHANGE_LIST) w]
puts $channel "# Generated by flow/discriminator/eco_tone_mask.tcl from the grade's spare-cell base"
puts $channel "# gate, spare instance, master, pins and nets"
foreach change $changes {
  lassign $change label name master pins
  set text {}
  foreach {pin net} $pins {
    lappend text "$pin=[$net getName]"
  }
  puts $channel "$label $name $master [join $text { }]"
}
puts $channel "# nets whose pins changed: [llength $changed_nets]"
close $channel
write_changes $results_dir/reports/8_mask_cells.txt $start_names {} {}
puts "eco: [llength $changes] spare gates used, list in $::env(ECO_CHANGE_LIST)"

write_db $results_dir/8_mask_edit.odb
write_def $results_dir/8_mask_edit.def
