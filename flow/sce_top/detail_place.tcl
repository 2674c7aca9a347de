# ===========================================================================
# detail_place.tcl : top legal placement
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_stage 5_scan_stitch $macro_views $::env(SDC)

# The scan connections load every flop's QN. Setup repair buffers them off
# the late functional paths before the cells are legalized.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 6_detail_place
report_stage 6_detail_place
