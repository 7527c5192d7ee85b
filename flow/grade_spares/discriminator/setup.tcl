# Discriminator layout settings, 1.25 GHz grade with spare cells: the grade's, and the spares

source [file join [file dirname [info script]] ../../grade_1250mhz/discriminator/setup.tcl]

# Spare cluster, per cluster: one scan flop, the gates of a small register's decode and next state, of an
# erasure or decision term and of a sequencer fix, and a buffer and a delay cell for repair on new wires.
# Inputs go to TIELO cells of the cluster, at most 16 loads each.
set spare_cluster {
  SDFHx1_ASAP7_75t_R 1
  INVx1_ASAP7_75t_R 3
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  AO22x1_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  HB1xp67_ASAP7_75t_R 1
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_loads 16

# Cluster places: a grid over the L, and more clusters around the units that late changes touch most. The
# control clusters centre on the control registers, where a new register's read-back joins the return word,
# and not on the ring bridge: around both, a read-back gate stood 24 um from its register (run 31).
set spare_grid_pitch 24.0
set spare_dense_pitch 6.48
set spare_dense_units {
  control {u_control_status} 8
  decide {u_decide} 3
  write_back {u_write_back} 3
}

# Overflowing global-route places that detailed routing may start from. The base's global route, rerouted
# after repair, left 26, each one to four tracks over the kept-back capacity, all at the grade's known places:
# lane B's column's east edge at the file's top and the strip beside the notch's west face, where no spare
# stands. The grade itself started from 12 there and closed.
set route_start_overflow 26

# Layers of a metal-only ECO's signal wires, as the plan derives them for the spares' clusters
set eco_signal_layers M2-M4
