# Constraints of one mode

source $::env(FLOW_DIR)/lib/views.tcl

# Read the layout from its DEF in OpenROAD. Its timer passes no clock through a clock gate whose enable
# is held at 1, so in the shift mode the port budgets name a register on an ungated branch, and the file
# times alike in OpenSTA at the top. The layout program named a gated register there, which left 408
# endpoints unconstrained in OpenSTA.
set mode $::env(VIEWS_MODE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$view_corners
foreach corner $view_corners {
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_def $results_dir/$stage.def

# Read each corner's parasitics, so that the port budgets find the registers nearest the mean clock
# arrival on the extracted wires
foreach corner $view_corners {
  read_spef -corner $corner $handoff_dir/${design}_$corner.spef
}

# Read the mode's constraints with the clocks propagated, and write them out as one file of plain
# commands, with the files that they source and the port budgets' reference pins resolved
set ::clock_tree_built 1
# The functional mode's file is the flow's own, which a grade names; other modes lie beside it.
if {$mode ne "func"} {
  set ::env(SDC_FILE) [file dirname $::env(SDC_FILE)]/$mode.sdc
}
read_timing
set sdc $handoff_dir/${design}_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc
puts "views: wrote $sdc from $::env(SDC_FILE)"
