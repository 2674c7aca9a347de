# ===========================================================================
# global_route.tcl : global routing and repair on its wires, either level
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set timing_corners {SS FF}
set clock_tree_built 1
open_stage 7_cts $macro_views [list $::env(SDC) $::env(SCAN_SDC)]

set_routing_layers -signal $signal_layers -clock $clock_layers

# A level's net plan of spacing rules
if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/net_plan.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/net_plan.tcl
}
global_route -congestion_report_file $build_dir/reports/8_global_route.congestion.rpt

# Repair on the routes, then route again where cells moved
estimate_parasitics -global_routing

# Drivers of long nets
# A level may size the drivers of its long nets for the coupling that their
# routes carry (long_net_drive). A driver weaker than one unit of drive for
# each step of length takes the smallest cell of its own function, pins and
# threshold voltage that is strong enough, or the strongest there is. Nets
# of ports are left alone.
proc drive_of {master} {
  if {[regexp {^(.*x)(\d+)(p\d+)?(f?)(_ASAP7_75t_\w+)$} $master -> stem whole part fast tail]} {
    return [list $stem [expr {$whole + ($part eq "" ? 0 : "0.[string range $part 1 end]")}] $tail]
  }
  return {}
}
proc strengthen_long_drivers {length per_unit fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kinds [dict create]
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    set drive [drive_of $name]
    if {$drive eq ""} { continue }
    lassign $drive stem strength tail
    dict lappend kinds $stem$tail [list $strength $name]
  }
  set resized 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { continue }
    set xs {}
    set ys {}
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [llength $xs] < 2 || $loads > $fanout} { continue }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$hpwl < $length} { continue }
    incr nets
    set master [[$driver getMaster] getName]
    set drive [drive_of $master]
    if {$drive eq "" || [$driver isDoNotTouch]} { continue }
    lassign $drive stem strength tail
    set wanted [expr {$hpwl / $per_unit}]
    if {$strength >= $wanted} { continue }
    set choice ""
    foreach option [lsort -real -index 0 [dict get $kinds $stem$tail]] {
      lassign $option size name
      if {[is_dont_use $name]} { continue }
      set choice $name
      if {$size >= $wanted} { break }
    }
    if {$choice ne "" && $choice ne $master && [replace_cell [$driver getName] $choice]} { incr resized }
  }
  puts "\[8_global_route\] long nets: $resized of the drivers of $nets nets of $length um or more made stronger"
}
proc is_dont_use {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
if {[info exists long_net_drive]} {
  strengthen_long_drivers {*}$long_net_drive
  estimate_parasitics -global_routing
}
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
