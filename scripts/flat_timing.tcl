# ===========================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# ===========================================================================
#
# Run in sta once for each mode and corner, with the FLAT_ variables that
# scripts/checks.mk sets. Exits 1 on a missed limit, and 2 if the timing
# could not run.

set error_tag FLAT
source [file join [file dirname [info script]] timing_common.tcl]

set platform_dir [setting PLATFORM_DIR]
set mode         [setting FLAT_MODE]
set corner       [setting FLAT_CORNER]
set out_dir      [setting FLAT_OUT]
set clocks       [setting FLAT_CLOCKS propagated]
set parasitics   [setting FLAT_PARASITICS spef]
set partitions   [setting FLAT_PARTITIONS {u_part0 u_part1 u_part2 u_part3}]
set path_count   [setting FLAT_PATHS 5]

# Setup is judged at the slow corner only, hold at every corner.
set roles {SS slow FF fast}
if {![dict exists $roles $corner]} { fail_run "corner $corner is none of [dict keys $roles]" }
set role [dict get $roles $corner]

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set top_netlist  [setting FLAT_TOP_NETLIST]
set part_netlist [setting FLAT_PART_NETLIST]
require_file $top_netlist  "top netlist"
require_file $part_netlist "partition netlist"

if {$parasitics eq "spef"} {
  set top_spef  [setting FLAT_TOP_SPEF]
  set part_spef [setting FLAT_PART_SPEF]
  require_file $top_spef  "top parasitics"
  require_file $part_spef "partition parasitics"
} elseif {$parasitics ne "none"} {
  fail_run "FLAT_PARASITICS is $parasitics, spef or none wanted"
}

set sdc_files [setting FLAT_SDC]
foreach sdc $sdc_files { require_file $sdc "constraints file" }

set libs [corner_libs $platform_dir $corner]
foreach lib $libs { require_file $lib "Liberty file" }

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
catch {suppress_msg STA 1212}

if {[catch {
  foreach lib $libs { read_liberty $lib }
  read_verilog $part_netlist
  read_verilog $top_netlist
  link_design sce_top
} message]} {
  fail_run $message
}

set linked [get_cells -quiet -filter "ref_name == sce_part" *]
set found [lsort [lmap cell $linked {get_full_name $cell}]]
if {$found ne [lsort $partitions]} { fail_run "partitions found: $found, wanted: $partitions" }
foreach name $partitions {
  if {[llength [get_cells -quiet $name/*]] == 0} { fail_run "$name is linked as an empty box" }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A partition's SPEF names its nets below the instance. Each file must be of
# its own level, and its path divider is taken from its header.
proc read_parasitics {file design args} {
  set divider [spef_header $file $design]

  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$failed} { fail_run "$file: $message" }
}

if {$parasitics eq "spef"} {
  read_parasitics $top_spef sce_top
  foreach name $partitions { read_parasitics $part_spef sce_part -path $name }

  lassign [bare_drivers] bare drivers
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# With a built tree the port budgets of the SDC refer to the mean clock
# arrival, as in the sign-off runs of each level.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$clocks ne "ideal"} {
  fail_run "FLAT_CLOCKS is $clocks, propagated or ideal wanted"
}

if {[catch {
  foreach sdc $sdc_files { read_sdc $sdc }

  # The top's constraints cut shift paths at the partitions' chain inputs,
  # which end paths only while a partition is a timing view. Flat, those pins
  # are hierarchical, so the same cut is made through them. Shift mode has no
  # such cut.
  if {[llength [get_pins -quiet u_part*/scan_in*]] && ![string match *shift* [join $sdc_files]]} {
    set_false_path -through [get_pins u_part*/scan_in*]
  }
  if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
} message]} {
  fail_run $message
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
proc to_ps {seconds} { return [expr {$seconds * 1e12}] }
proc ps {value} { return [format %.1f $value] }

set infinite 1e20
set hold_wns [to_ps [sta::worst_slack_cmd min]]
if {$role eq "slow"} {
  set setup_wns [to_ps [sta::worst_slack_cmd max]]
  set setup_tns [to_ps [sta::total_negative_slack_cmd max]]
  if {abs($setup_wns) > $infinite} { fail_run "no setup path is timed" }
}
if {abs($hold_wns) > $infinite} { fail_run "no hold path is timed" }

# ---------------------------------------------------------------------------
# Paths across a partition boundary
# ---------------------------------------------------------------------------
set boundary [get_pins -of_objects $linked]

# One row for each path: slack, start point and end point
proc crossing_rows {side count} {
  set rows {}
  foreach path [find_timing_paths -through $::boundary -path_delay $side \
                  -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

set sides [expr {$role eq "slow" ? {max min} : {min}}]
set crossings {}
foreach side $sides { dict set crossings $side [crossing_rows $side $path_count] }

# ---------------------------------------------------------------------------
# Clock arrival by group of registers
# ---------------------------------------------------------------------------
# Mean arrival of each clock's rising edge at the top's own registers, at
# each partition's and at all, midway between early and late: the port
# budgets count from the last, the top's sign-off from the first.
proc arrival_groups {clock partitions} {
  set sums {}
  set counts {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set group top
    foreach partition $partitions {
      if {[string first $partition/ $name] == 0} { set group $partition }
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e10 || abs($late) > 1e10} { continue }
    foreach key [list $group all] {
      dict incr counts $key
      set sum [expr {[dict exists $sums $key] ? [dict get $sums $key] : 0.0}]
      dict set sums $key [expr {$sum + ($early + $late) / 2.0}]
    }
  }
  set rows {}
  foreach key [concat top $partitions all] {
    if {![dict exists $counts $key]} { continue }
    lappend rows [list $key [dict get $counts $key] [expr {[dict get $sums $key] / [dict get $counts $key]}]]
  }
  return $rows
}

set arrival_rows {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {[catch {arrival_groups $clock $partitions} rows]} { fail_run "clock arrivals of $clock: $rows" }
  foreach row $rows { lappend arrival_rows [list $clock {*}$row] }
}
if {![llength $arrival_rows]} { fail_run "no clock reaches a register" }

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
file mkdir $out_dir
set stem $out_dir/$mode.$corner
set names {max setup min hold}

set channel [open $stem.rpt w]
puts $channel "Flat timing of sce_top, mode $mode, corner $corner"
puts $channel "top          $top_netlist"
puts $channel "partition    $part_netlist"
puts $channel "parasitics   [expr {$parasitics eq "spef" ? "$top_spef, $part_spef" : "none"}]"
puts $channel "clocks       $clocks"
puts $channel "constraints  $sdc_files"
puts $channel ""
puts $channel "Mean clock arrival midway between early and late (ps)"
set top_means {}
foreach row $arrival_rows {
  lassign $row clock group count mean
  if {$group eq "top"} { dict set top_means $clock $mean }
  set offset [expr {[dict exists $top_means $clock] ? [format %+.1f [expr {$mean - [dict get $top_means $clock]}]] : "-"}]
  puts $channel [format "  %-9s %-8s %7d %8.1f %7s" $clock $group $count $mean $offset]
}
puts $channel ""
foreach side $sides {
  puts $channel "Worst [dict get $names $side] paths across a partition boundary (ps)"
  foreach row [dict get $crossings $side] {
    lassign $row slack start end
    puts $channel [format "  %9s  %s -> %s" [ps $slack] $start $end]
  }
  puts $channel ""
}
close $channel

if {$parasitics eq "spef"} {
  set channel [open $stem.rpt a]
  puts $channel "Parasitics: $bare of $drivers nets have no annotated driver\n"
  close $channel
}
sta::redirect_file_append_begin $stem.rpt
foreach side $sides {
  report_checks -path_delay $side -group_path_count $path_count -format end
  report_checks -path_delay $side -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay $side -through $boundary -fields {slew capacitance fanout} -digits 1
}
sta::redirect_file_end

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set misses {}
if {$role eq "slow" && $setup_wns < 0} { lappend misses "setup WNS [ps $setup_wns] ps" }
if {$hold_wns < 0} { lappend misses "hold [ps $hold_wns] ps" }
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]

set worst_crossing {}
foreach side $sides {
  set rows [dict get $crossings $side]
  lappend worst_crossing [expr {[llength $rows] ? [ps [lindex $rows 0 0]] : "-"}]
}
if {$role ne "slow"} { set worst_crossing [list - {*}$worst_crossing] }

set summary [format "%-8s %-3s %9s %10s %9s %9s %9s  %s" $mode $corner \
  [expr {$role eq "slow" ? [ps $setup_wns] : "-"}] [expr {$role eq "slow" ? [ps $setup_tns] : "-"}] \
  [ps $hold_wns] {*}$worst_crossing $verdict]
set channel [open $stem.sum w]
puts $channel $summary
close $channel

puts [format "%-8s %-3s %9s %10s %9s %9s %9s  %s" mode cor "setup WNS" "setup TNS" "hold" "x-setup" "x-hold" verdict]
puts $summary
if {[llength $misses]} { puts "FLAT FAILED: $mode $corner: [join $misses {, }]" }
exit [expr {[llength $misses] ? 1 : 0}]
