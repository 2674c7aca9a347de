# ===========================================================================
# scan_stitch.tcl : partition chains by placement
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source [file dirname [info script]]/settings.tcl

open_stage 4_place $macro_views $::env(SDC)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Stripes to channels
# ---------------------------------------------------------------------------
# Stripes go to channels in the order of their pins up the west edge.
set flops   [collect_scan_flops $scan_exclude]
set stripes [stripe_order $flops $scan_chains]

set channels {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set y_in  [lindex [bterm_centre [$block findBTerm "scan_in\[$i\]"]] 1]
  set y_out [lindex [bterm_centre [$block findBTerm "scan_out\[$i\]"]] 1]
  lappend channels [list $i [expr {($y_in + $y_out) / 2}]]
}
set channels [lsort -real -index 1 $channels]

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set chains {}
foreach channel $channels stripe $stripes {
  set i [lindex $channel 0]
  set items [keep_stage1_off_end [lsort -index 3 $stripe] $sync_stage1]
  set cells {}
  set net [stitch_segment [port_net "scan_in\[$i\]"] $items scan_lockup_$i $lockup_master cells]
  drive_sink [$block findBTerm "scan_out\[$i\]"] $net
  lappend chains [list $i "scan_in\[$i\]" "scan_out\[$i\]" $cells]
}

keep_lockups $lockup_master
write_chains $build_dir/scan/chains.txt $design "[llength $flops] flops in $scan_chains chains" [lsort -integer -index 0 $chains]
puts "scan stitch: [llength $flops] flops in $scan_chains chains of [llength [lindex $stripes 0]] to [llength [lindex $stripes end]]"

# The lockup latches are new cells and need their supplies.
global_connect

save_stage 5_scan_stitch
