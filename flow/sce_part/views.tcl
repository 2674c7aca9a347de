# ===========================================================================
# views.tcl : partition abstract and timing model for the top
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source [file dirname [info script]]/settings.tcl

# The model is written from constraints without set_driving_cell, whose cell
# delay would otherwise enter every arc from the clock port.
file mkdir $build_dir/views
set model_sdc $build_dir/views/model.sdc
set in  [open $::env(SDC)]
set out [open $model_sdc w]
foreach line [split [read $in] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $out $line }
}
close $in
close $out

open_stage 6_detail_place $macro_views $model_sdc
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
write_timing_model -library_name ${design}_SS $build_dir/views/${design}_SS.lib
