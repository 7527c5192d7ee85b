# Routing of an ECO's nets with every other wire held

# The router moves the neighbours of the nets it routes, clock trunks among them, and takes no notice of fixed
# wires. So this session, read from the patched DEF, makes every other net special with its wires as special
# shapes, routes the changed nets alone on the ECO's layers, and writes a DEF whose changed nets are then
# spliced into the patched layout.
source $::env(FLOW_DIR)/lib/load.tcl

read_views
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]

# Read the nets to route
set channel [open $::env(ECO_NETS)]
set routed [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set routed $name 1
}
close $channel
puts "route: [dict size $routed] nets to route"

# Turn every other routed net's wires into special shapes
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route: $held nets held as $shapes special shapes"

# Route the changed nets on the ECO's layers
set_routing_layers -signal $eco_signal_layers
global_route -allow_congestion -verbose
detailed_route -output_drc $results_dir/reports/8_mask_route_drc.rpt -verbose 1
write_def $results_dir/8_mask_route.def
