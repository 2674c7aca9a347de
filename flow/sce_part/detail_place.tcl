# ===========================================================================
# detail_place.tcl : partition legal placement
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source [file dirname [info script]]/settings.tcl

# The chains are wired now, so the shift paths that the at-speed modes cut
# are cut here too.
open_stage 5_scan_stitch $macro_views [list $::env(SDC) $::env(SCAN_SDC)]

# The chains reach the scan inputs only now, so those get their port
# buffers here.
buffer_ports -inputs
buffer_ports -outputs
keep_port_buffers $clock_ports

# The scan connections load every flop's QN. Setup repair buffers them off
# the late functional paths before the cells are legalized.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

global_connect

estimate_parasitics -placement
save_stage 6_detail_place
report_stage 6_detail_place
report_gate 6_detail_place
