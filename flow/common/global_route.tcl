# ===========================================================================
# global_route.tcl : global routing and repair on its wires, either level
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set timing_corners {SS FF}
set clock_tree_built 1
open_stage 7_cts $macro_views [list $::env(SDC) $::env(SCAN_SDC)]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build_dir/reports/8_global_route.congestion.rpt

# Repair on the routes, then route again where cells moved
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Nets that case analysis holds are left out of the repairs above, but
# sign-off judges their slew in every mode: run r34 left 41 pins of the
# static pins' nets at up to 499 ps, behind single inverters that setup
# repair had put there. A level may name its static ports, which are freed
# for one more repair of slew and load on the global routes, and held low
# again after it, as the functional mode holds them.
if {[info exists static_ports] && [llength $static_ports] > 0} {
  foreach port $static_ports { unset_case_analysis [get_ports $port] }
  estimate_parasitics -global_routing
  repair_design -slew_margin $static_slew_margin
  foreach port $static_ports { set_case_analysis 0 [get_ports $port] }
  estimate_parasitics -global_routing
}

adopt_strays $fence_reach
detailed_placement
check_placement -verbose

# Repair buffers crowd the row islands of the top's horizontal channel, and
# the second route may end with a little overflow there, which the detailed
# router clears. The overflow stands in the congestion report.
global_route -allow_congestion -congestion_report_file $build_dir/reports/8_global_route.congestion.rpt

estimate_parasitics -global_routing
save_stage 8_global_route
report_stage 8_global_route
report_clocks 8_global_route
report_gate 8_global_route
