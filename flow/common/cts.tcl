# ===========================================================================
# cts.tcl : clock tree and repair after it, either level
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set timing_corners {SS FF}
set sdc_files [list $::env(SDC) $::env(SCAN_SDC)]

# A level may build its tree with the modes of the later stages loaded
# (clocks propagated, shift beside func), as modes_before_tree in its
# settings says.
if {[info exists modes_before_tree] && $modes_before_tree} { set ::clock_tree_built 1 }
set ::capture_after_tree 1
open_stage 6_detail_place $macro_views $sdc_files

# Tree
set macro_clocks [detach_macro_clocks $macro_pattern $clock_pin]
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_slew
attach_macro_clocks $macro_clocks

# Partition clock pins on branches of their own
if {[info exists partition_clock]} {
  source $::env(FLOW_DIR)/common/partition_clocks.tcl
  set latency_table [read_latency_table $part_views/${partition_master}_[lindex $timing_corners 0].latency]
  set branches [build_partition_branches $partition_clock $partition_clock [lindex $timing_corners 0] \
    $latency_table $branch_ratio(placement) $branch_cells {estimate_parasitics -placement}]
  set_dont_touch [lmap inst $branches {$inst getName}]
}

# Port budgets count from the mean arrival of the registers' clocks, so the
# constraints are read again now that the tree is built.
set ::clock_tree_built 1
set ::capture_after_tree 0
read_modes $sdc_files

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
adopt_strays $fence_reach
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 7_cts
report_stage 7_cts
report_clocks 7_cts
report_gate 7_cts
