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

# The partition's views for the top's layout come from its routed stage,
# ahead of its ECO (VIEW_STAGE), so that the ECO's repairs inside it do not
# lay the top out anew.
set view_stage [expr {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne "" ? $::env(VIEW_STAGE) : "10_finish"}]
set build_views $build_dir/[expr {$view_stage eq "10_finish" ? "views" : "views_$view_stage"}]

# The model is written from constraints without set_driving_cell, whose cell
# delay would otherwise enter every arc from the clock port.
file mkdir $build_views
# The top's model also takes the scan constraints, which cut the shift paths
# at the functional periods as its sign-off does; without them a lockup
# latch's half-cycle path set the model's minimum period of core_clk to
# 1,310 ps.
set model_sdc $build_views/model_$corner.sdc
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

open_stage $view_stage $macro_views $model_sdc
# A level may give its views sign-off's extraction (VIEW_SPEF, written by
# scripts/extract_signoff.tcl), which the views' SPEF then copies; the
# others extract as the flow does. With the flow's extraction, run r41's
# hand-off put the mean arrival at the top's registers at SS 8 ps before
# sign-off's (507.2 against 515.5 ps); the same computation read 515.5 ps
# from sign-off's SPEF. The partition's views feed the top's layout, which
# a change of them lays out anew.
set view_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
if {$view_spef ne ""} {
  read_spef $view_spef
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

write_timing_model -library_name ${design}_$corner $build_views/${design}_$corner.lib
if {$view_spef ne ""} {
  file copy -force $view_spef $build_views/${design}_$corner.spef
} else {
  write_spef $build_views/${design}_$corner.spef
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_views/$design.lef
}

# Mean clock arrival at the registers
# The model's clock tree arcs hold the earliest and the latest register
# without derates, which bound the registers but are not their mean. Port
# budgets and the balance of a partition's clock pin against the top's
# registers rest on the mean midway between early and late, which this
# table gives for each clock port at a range of edge rates on the port.
set latency_slews {0 10 20 30 40 60 80}
set out [open $build_views/${design}_$corner.latency w]
puts $out "# clock  edge (ps)  mean arrival (ps), midway between early and late, corner $corner"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ports [get_property $clock sources]
  if {![llength $ports]} { continue }
  foreach slew $latency_slews {
    set_input_transition $slew $ports
    puts $out [format "%-10s %6.1f %9.2f" $name $slew [mean_clock_arrival $name]]
  }
}
close $out
