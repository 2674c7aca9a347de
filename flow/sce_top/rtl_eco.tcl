# ===========================================================================
# rtl_eco.tcl : the routed top takes on the current RTL
# ===========================================================================
#
# The top is laid out from its base netlist up to detailed routing and then
# takes on the netlist of the current RTL, with the base layout's scan chains
# (eco_target.tcl), by a functional ECO: registers, blocks and ports pair by
# name, the cells that still serve keep their places and wires, and only the
# new and changed cells are placed and routed. The base layout's clock tree,
# partition branches and port paths stay as they were.

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set timing_corners {SS FF}
set clock_tree_built 1
open_stage 9_detail_route $macro_views [list $::env(SDC) $::env(SCAN_SDC)]
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

proc register_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}
set registers_before [register_names]
set cells_before [llength [$block getInsts]]

# The tool's own ECO command stands with the tools (NETLIST_ECO).
source $::env(NETLIST_ECO)
take_on_netlist $::env(ECO_TARGET) [list -ext_model_file $rules] $setup_margin

# New registers hang on the leaf of the tree that clocks the nearest old
# register of the same clock, where the ECO left them on a net that no leaf
# buffer of the tree drives.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc on_leaf {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [clock_driver $net]
  return [expr {$driver ne "" && [string match clkbuf_leaf_* [$driver getName]]}]
}
set new_registers {}
foreach name [register_names] {
  if {[lsearch -sorted -exact $registers_before $name] < 0} { lappend new_registers $name }
}

# Old registers on leaves, by the clock that their tree starts from
set leaf_roots [dict create]
set sinks [dict create]
foreach name $registers_before {
  set clk [[$block findInst $name] findITerm CLK]
  if {![on_leaf $clk]} { continue }
  set net [$clk getNet]
  set key [$net getName]
  if {![dict exists $leaf_roots $key]} { dict set leaf_roots $key [clock_root $clk] }
  lassign [[$clk getInst] getLocation] x y
  dict lappend sinks [dict get $leaf_roots $key] [list $x $y $net]
}

global_route -start_incremental
set moved 0
foreach name $new_registers {
  set clk [[$block findInst $name] findITerm CLK]
  if {[$clk getNet] eq "NULL"} { error "rtl eco: new register $name has no clock" }
  if {[on_leaf $clk]} { continue }
  set root [clock_root $clk]
  if {![dict exists $sinks $root]} { error "rtl eco: no register on a leaf of $root near $name" }
  lassign [[$clk getInst] getLocation] x y
  set best ""
  set best_distance 1e18
  foreach sink [dict get $sinks $root] {
    lassign $sink ox oy net
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set old [$clk getNet]
  $clk disconnect
  $clk connect $best
  destroy_wires [list [$old getName] [$best getName]]
  puts "\[9_rtl_eco\] $name: clock from [$old getName] to the leaf [$best getName]"
  incr moved
}
global_route -end_incremental

set drc_file $build_dir/reports/9_rtl_eco.drc
detailed_route_retrying $drc_file "\[9_rtl_eco\]"
puts "\[9_rtl_eco\] router violations [router_violations $drc_file]"

set cells_after [llength [$block getInsts]]
puts "\[9_rtl_eco\] [llength $new_registers] new registers ($moved moved onto a leaf of their clock's tree);\
      cells $cells_before -> $cells_after"

save_stage 9_rtl_eco
extract_parasitics -ext_model_file $rules -for_timing
report_stage 9_rtl_eco
report_clocks 9_rtl_eco
report_gate 9_rtl_eco
