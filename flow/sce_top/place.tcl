# ===========================================================================
# place.tcl : top global placement and electrical repair
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_stage 3_scan_swap $macro_views $::env(SDC)

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
release_strays

save_stage 4_place
report_stage 4_place
