# Metal-only ECO, final layout

source $::env(FLOW_DIR)/lib/load.tcl

read_views
read_def $::env(ECO_SPLICED_DEF)

# Check the splice: every net routed, and every pin reached by its net's wires
check_antennas
save_stage 8_mask
write_verilog -remove_cells $physical_masters $results_dir/8_mask.v
