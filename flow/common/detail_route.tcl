# ===========================================================================
# detail_route.tcl : detailed routing and repair on extracted wires
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set timing_corners {SS FF}
set clock_tree_built 1
open_stage 8_global_route $macro_views [list $::env(SDC) $::env(SCAN_SDC)]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
detailed_route -output_drc $build_dir/reports/9_detail_route.drc

set rules $platform_dir/rcx_patterns.rules
repair_routed_timing -extract_args [list -ext_model_file $rules] \
  -setup_margin $setup_margin -hold_margin $hold_margin

save_stage 9_detail_route
extract_parasitics -ext_model_file $rules -for_timing
report_stage 9_detail_route
report_clocks 9_detail_route
report_gate 9_detail_route
