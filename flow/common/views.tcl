# ===========================================================================
# views.tcl : abstract, timing view and parasitics of one corner, either level
# ===========================================================================
#
# The partition's views serve the top's layout and sign-off; the top's are
# the engine's hand-off views (make handoff).

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

# Each corner is written in a session of its own: with several corners
# loaded, the fast view gets the slow clock-to-output and hides hold misses
# at the top.
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
set clock_tree_built 1

# The model is written from constraints without set_driving_cell, whose cell
# delay would otherwise enter every arc from the clock port.
file mkdir $build_dir/views
# The top's model also takes the scan constraints, which cut the shift paths
# at the functional periods as its sign-off does; without them a lockup
# latch's half-cycle path set the model's minimum period of core_clk to
# 1,310 ps.
set model_sdc $build_dir/views/model_$corner.sdc
set model_sources [list $::env(SDC)]
if {[info exists ::env(MODEL_EXTRA_SDC)] && $::env(MODEL_EXTRA_SDC) ne ""} {
  lappend model_sources $::env(MODEL_EXTRA_SDC)
}
set out [open $model_sdc w]
foreach source_sdc $model_sources {
  set in [open $source_sdc]
  foreach line [split [read $in] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $out $line }
  }
  close $in
}
close $out

open_stage 10_finish $macro_views $model_sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
write_spef $build_dir/views/${design}_$corner.spef
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
