# ===========================================================================
# finish.tcl : fillers, checks and the final views, either level
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set timing_corners {SS FF}
set clock_tree_built 1
open_stage 9_detail_route $macro_views [list $::env(SDC) $::env(SCAN_SDC)]

# Fillers only: decap cells placed after routing can break spacing to wires.
filler_placement $filler_masters
global_connect
check_placement -verbose
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $build_dir/reports/10_finish.drc

# The database and DEF are written before extraction, which drops the
# router's patches.
set final_dir $build_dir/final
file mkdir $final_dir
save_stage 10_finish
write_def $final_dir/$design.def
write_verilog -remove_cells $physical_cells $final_dir/$design.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 10_finish
report_clocks 10_finish
report_gate 10_finish
puts "\[10_finish\] wiring faults $wiring_faults"
