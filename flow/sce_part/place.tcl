# ===========================================================================
# place.tcl : partition global placement and electrical repair
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_stage 3_scan_swap $macro_views $::env(SDC)

global_placement -timing_driven -density $place_density

# Every port gets its own buffer beside the pin. The top then sees one small
# load on each input and a driver sized for its wires on each output, where
# the timing view would otherwise stretch a weak internal driver.
estimate_parasitics -placement
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer
repair_design

save_stage 4_place
report_stage 4_place
