# ===========================================================================
# net_plan.tcl : spacing rule for the top's long coupled nets
# ===========================================================================

# The windowed crosstalk check of run r42 put 46% of the top's setup loss at
# SS on vertical runs of the logic column (M5 nets of 30 to 41 um, 3 fF to
# each of two neighbours). Long nets of the column get twice the spacing on
# M3 to M7. The horizontal channel has no tracks to spare.
set plan_layers   M3:M7
set plan_length   30.0

create_ndr -name coupling_space -spacing [list $plan_layers *2]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set planned [dict create]

# Long nets of the logic column
# Half perimeter of plan_length or more, with every pin between the buffer
# macros and the partitions.
set west_edge {}
set macro_edge 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    set x [[$inst getBBox] xMin]
    set west_edge [expr {$west_edge eq "" ? $x : min($west_edge, $x)}]
  } elseif {$master eq $buffer_master} {
    set macro_edge [expr {max($macro_edge, [[$inst getBBox] xMax])}]
  }
}
set limit [expr {$plan_length * $dbu}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $planned [$net getName]]} { continue }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2 || [tcl::mathfunc::max {*}$xs] > $west_edge || [tcl::mathfunc::min {*}$xs] < $macro_edge} { continue }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$hpwl >= $limit} { dict set planned [$net getName] column }
}

set counts [dict create column 0]
dict for {name kind} $planned {
  set net [$block findNet $name]
  if {[$net getSigType] ne "SIGNAL"} { continue }
  assign_ndr -ndr coupling_space -net $name
  dict incr counts $kind
}
puts "\[8_global_route\] net plan: spacing rule on $plan_layers for [dict get $counts column] column nets of $plan_length um or more"

# Stream ports
# The input streams' port nets run 75 to 100 um over the buffer macros to
# their first cells, in bundles, behind the driver outside. They get twice
# the spacing on every signal layer, so that they keep to M5 to M7 over the
# macros: with the rule on M4 to M7 alone, run b2 moved them to M2 and M3.
create_ndr -name stream_space -spacing [list M2:M7 *2]
set streams 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(det|rep)_} [$bterm getName]]} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  assign_ndr -ndr stream_space -net [$net getName]
  incr streams
}
puts "\[8_global_route\] net plan: spacing rule on M2:M7 for $streams stream port nets"
