# ===========================================================================
# place.tcl : top global placement and electrical repair
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_stage 3_scan_swap $macro_views $::env(SDC)

global_placement -timing_driven -density $place_density

# Every port gets its own buffer beside the pin.
estimate_parasitics -placement
buffer_ports -inputs
buffer_ports -outputs
repair_design
release_strays
adopt_strays $fence_reach

save_stage 4_place
report_stage 4_place
