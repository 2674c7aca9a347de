# ===========================================================================
# scan_stitch.tcl : top segments and partition chains into channels
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source [file dirname [info script]]/settings.tcl

open_stage 4_place $macro_views $::env(SDC)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Segments
# ---------------------------------------------------------------------------
# Flops in the east strip form the east segments and all others the west
# ones. Each clock domain is striped on its own, the smallest first, so that
# a segment crosses each domain boundary once.
set east_line [lindex [region_box_um east] 0]
set flops [collect_scan_flops $scan_exclude]
set west_flops {}
set east_flops {}
foreach flop $flops {
  if {[lindex $flop 1] >= $east_line} {
    lappend east_flops $flop
  } else {
    lappend west_flops $flop
  }
}

proc segments {flops count} {
  set domains {}
  foreach flop $flops { dict lappend domains [lindex $flop 3] $flop }
  set order [lsort -integer -index 1 [lmap {clock members} $domains {list $clock [llength $members]}]]
  set result [lrepeat $count {}]
  foreach entry $order {
    set stripes [stripe_order [dict get $domains [lindex $entry 0]] $count]
    # Each domain's piece ends at a lockup latch or the partition, so no
    # piece may end on a first synchronizer stage either.
    for {set i 0} {$i < $count} {incr i} {
      set piece [keep_stage1_off_end [lindex $stripes $i] $::sync_stage1]
      lset result $i [concat [lindex $result $i] $piece]
    }
  }
  return $result
}
set west_segments [segments $west_flops $scan_chains]
set east_segments [segments $east_flops $scan_chains]

# ---------------------------------------------------------------------------
# Partition chains
# ---------------------------------------------------------------------------
set part_chains {}
set fh [open $::env(PART_CHAINS)]
foreach line [split [read $fh] \n] {
  if {[regexp {^chain (\d+) \S+ \S+ flops (\d+) inversions (\d+)} $line -> index flops inversions]} {
    dict set part_chains $index [list $flops $inversions]
  }
}
close $fh

# A lockup latch goes just outside the partition edge that holds the pin.
proc latch_site {iterm} {
  set pin [$iterm getBBox]
  set box [[$iterm getInst] getBBox]
  set x [dbu_to_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [dbu_to_um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  if {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax])} {
    return [list [expr {$x - 3.0}] $y]
  }
  return [list [expr {$x + 3.0}] $y]
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
set chains {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set cells {}
  set west_items [keep_stage1_off_end [lindex $west_segments $i] $sync_stage1]
  set east_items [keep_stage1_off_end [lindex $east_segments $i] $sync_stage1]
  if {[llength $west_items] == 0 || [llength $east_items] == 0} {
    error "channel $i has an empty west or east segment"
  }

  set net [stitch_segment [port_net "scan_in\[$i\]"] $west_items scan_lockup_${i}_west $lockup_master cells]
  set clock_pin [[lindex $west_items end 0] findITerm CLK]

  foreach name $partition_chain_order {
    set part [$block findInst $name]
    set pin_in [$part findITerm "scan_in\[$i\]"]
    set latch [add_lockup scan_lockup_${i}_$name $lockup_master $clock_pin $net {*}[latch_site $pin_in]]
    lappend cells [list lockup 0 [[$clock_pin getNet] getName] [$latch getName]]
    drive_sink $pin_in [output_net $latch Q]

    lassign [dict get $part_chains $i] flops inversions
    lappend cells [list block $inversions core_clk "$name:$i:$flops"]
    set net [output_net $part "scan_out\[$i\]"]
    set clock_pin [$part findITerm core_clk]
  }

  lassign [inst_centre [lindex $east_items 0 0]] x y
  set latch [add_lockup scan_lockup_${i}_east $lockup_master $clock_pin $net $x $y]
  lappend cells [list lockup 0 [[$clock_pin getNet] getName] [$latch getName]]
  set net [stitch_segment [output_net $latch Q] $east_items scan_lockup_${i}_east $lockup_master cells]
  drive_sink [$block findBTerm "scan_out\[$i\]"] $net

  lappend chains [list $i "scan_in\[$i\]" "scan_out\[$i\]" $cells]
}

keep_lockups $lockup_master
write_chains $build_dir/scan/chains.txt $design \
  "[llength $west_flops] west and [llength $east_flops] east flops in $scan_chains channels; block rows give partition:chain:flops" $chains
puts "scan stitch: [llength $west_flops] west and [llength $east_flops] east flops in $scan_chains channels"

# The lockup latches are new cells and need their supplies.
global_connect

save_stage 5_scan_stitch
