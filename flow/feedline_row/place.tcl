# Feedline row placement

source $::env(FLOW_DIR)/lib/load.tcl
source $flow_dir/$design/views.tcl

read_row_views {SS FF}
read_db $results_dir/2_floorplan.odb
read_row_timing

# Leave the stream ports unbuffered: each lies on its slice's pin, where no cell fits, and the slice's own
# input buffer serves it
set stream_nets [get_nets -of_objects [get_ports s_axis_*]]
set_dont_touch $stream_nets
puts "place: [llength $stream_nets] stream nets left without a buffer"

# Buffer every other port that switches. The scan ports are held by case analysis in the functional
# constraints, which the port buffering passes over, so they get theirs one at a time.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_master
foreach port [get_ports {scan_en scan_mode scan_in* scan_out*}] {
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer_master
}
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $port_buffer_master} {
    incr buffers
  }
}
puts "place: $buffers port buffers"

# Place the buffers in the south margin, near their ports and slice pins
global_placement -density $place_density
detailed_placement

# Repair slew, load and fanout on the long nets, such as the scan controls that reach all twelve slices
repair_design
detailed_placement
report_stage 3_place
save_stage 3_place
write_verilog $results_dir/3_place.v
