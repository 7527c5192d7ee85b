# Hand-off view set-up

source $::env(FLOW_DIR)/lib/load.tcl

set stage $::env(VIEWS_STAGE)
set handoff_dir $::env(HANDOFF_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $handoff_dir $views_dir

# Typical corner views
dict set corner_libs TT [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_*.lib*]]
set view_corners {SS TT FF}
