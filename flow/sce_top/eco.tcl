# ===========================================================================
# eco.tcl : top's ECO edits, partition clock pins on extracted wires
# ===========================================================================

# The branches were aimed on estimates before routing. On the extracted
# wires the drivers, where the partitions' mean misses that of the top's
# registers by more than the tolerance, and then each repeater whose own
# partition misses it, take another threshold voltage flavour of their cell.
# A flavour has the same layout, so the wires stay: in runs x3 and x4 new
# sizes and their rerouted branches moved pins by up to 17 ps.
source $::env(FLOW_DIR)/common/partition_clocks.tcl

# The hook is sourced at the stage's own level, so its work stays in a proc.
proc balance_partition_pins {} {
  global branch_tolerance part_views partition_master partition_clock timing_corners
  set block [ord::get_db_block]
  set scene [lindex $timing_corners 0]
  set parts [partition_insts $partition_clock]
  set latency_table [read_latency_table $part_views/${partition_master}_$scene.latency]
  set drivers   [lmap inst $parts {$block findInst clkbuf_part_drive_[$inst getName]}]
  set repeaters [lmap inst $parts {$block findInst clkbuf_part_repeat_[$inst getName]}]
  foreach inst [concat $drivers $repeaters] {
    if {$inst eq "NULL"} { error "eco: a partition clock branch is missing" }
  }

  # The branches are kept from the repairs, and freed here for their cells
  foreach inst [concat $drivers $repeaters] { $inst setDoNotTouch 0 }

  set ::partition_branch_args [list $parts $partition_clock $partition_clock $scene $latency_table 1.0 \
    [mean_clock_arrival $partition_clock $scene]]
  set errors [branch_errors {*}$::partition_branch_args]
  puts "eco: partition errors before [lmap error $errors {format %+.1f $error}] ps"

  set resized {}
  set driver_master [[[lindex $drivers 0] getMaster] getName]
  if {abs([mean_of $errors]) > $branch_tolerance} {
    lassign [choose_master $drivers [flavours $driver_master] \
      {mean_of [branch_errors {*}$::partition_branch_args]}] best
    if {$best ne $driver_master} { lappend resized {*}$drivers }
    set errors [branch_errors {*}$::partition_branch_args]
  }

  set index 0
  foreach repeater $repeaters error $errors {
    if {abs($error) > $branch_tolerance} {
      set master [[$repeater getMaster] getName]
      set figure "lindex \[branch_errors {*}\$::partition_branch_args\] $index"
      lassign [choose_master $repeater [flavours $master] $figure] chosen value
      if {$chosen ne $master} { lappend resized $repeater }
    }
    incr index
  }
  set errors [branch_errors {*}$::partition_branch_args]
  foreach inst [concat $drivers $repeaters] { $inst setDoNotTouch 1 }
  puts "eco: [llength $resized] partition clock cells resized: [lmap inst $resized {$inst getName}]"
  puts "eco: partition errors after [lmap error $errors {format %+.1f $error}] ps"
}

balance_partition_pins
