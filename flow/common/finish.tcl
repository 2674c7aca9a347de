# ===========================================================================
# finish.tcl : ECO on the routed design, fillers and final views
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
# A level's settings of this stage alone (windowed repairs, rounds) stand
# apart, so that a change of them redoes this stage only.
if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/eco_settings.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/eco_settings.tcl
}

set timing_corners {SS FF}
set clock_tree_built 1
open_stage $::env(ROUTED_STAGE) $macro_views [list $::env(SDC) $::env(SCAN_SDC)]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# Cut resistances of sign-off's extraction, in ohms a cut, set for the
# extraction and put back after it, so that the saved stage and the views
# made from it keep the database's own. The layout tool's extraction does
# not take them up (its SPEF came out the same without them), which leaves
# the flow's figures a little off sign-off's (tools/README.rst).
set rules_file      $platform_dir/rcx_patterns.rules
set cut_resistances {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
define_process_corner -ext_model_index 0 X

# Extracts the routed wires, keeping every coupling capacitor as one, writes
# the SPEF and reads it back for every scene. Without -coupling_threshold 0
# the extraction grounds the smaller couplings: run r41's partition kept
# 12.8 pF of coupling against sign-off's 22.5 pF, with the same total, which
# hid crosstalk from the windowed repairs below.
proc extract_for_eco {spef} {
  set tech [ord::get_db_tech]
  set kept {}
  foreach {name ohms} $::cut_resistances {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "eco: no cut layer $name" }
    lappend kept $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::rules_file -coupling_threshold 0
  write_spef $spef
  foreach {layer ohms} $kept { $layer setResistance $ohms }
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all -line {\(VIOLATED\)} $text]
}

proc report_eco_slack {when} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts "\[10_finish\] $when: scene $name setup [scene_worst $name max], hold [scene_worst $name min] (ps)"
  }
  puts "\[10_finish\] $when: setup wns [sta::format_time [sta::worst_slack_cmd max] 1], hold wns\
        [sta::format_time [sta::worst_slack_cmd min] 1] (ps), slew and load violations [limit_violations]"
}

# Windowed crosstalk: where a level's settings ask for it, each slow scene
# reads the extraction with every coupling capacitor grounded twice where the
# two nets' timing windows meet, and each fast scene with it left out there
# (scripts/crosstalk_windows.py), so that the repairs below meet setup and
# hold with the crosstalk that make crosstalk measures. Windows span every
# scene of the session, which widens them.
proc windowed_parasitics {spef stem} {
  if {![info exists ::xtalk_factors]} { return }
  lassign $::xtalk_factors setup_factor hold_factor
  set scripts $::env(FLOW_DIR)/../scripts
  source $scripts/timing_windows.tcl
  lassign [write_windows $stem.windows.tsv {}] windowed quiet undriven
  set python [expr {[info exists ::env(PYTHON)] && $::env(PYTHON) ne "" ? $::env(PYTHON) : "python3"}]
  set text [exec $python $scripts/crosstalk_windows.py rewrite --windows $stem.windows.tsv \
              --factor $setup_factor --factor $hold_factor --spef =$spef=$stem 2>@1]
  foreach line [split [string trim $text] \n] { puts "\[10_finish\] $line" }
  foreach scene [sta::scenes] {
    set name [$scene name]
    set factor [expr {[string match *FF $name] ? $hold_factor : $setup_factor}]
    read_spef -corner $name $stem.x[format %g $factor].spef
  }
  puts "\[10_finish\] windowed coupling: $windowed nets with a window, $quiet quiet, $undriven undriven;\
        slow scenes x $setup_factor, fast scenes x $hold_factor where windows meet"
}

file mkdir $build_dir/eco
extract_for_eco $build_dir/eco/before.spef
report_eco_slack before
if {[info exists xtalk_factors]} {
  windowed_parasitics $build_dir/eco/before.spef $build_dir/eco/before
  report_eco_slack "before, windowed"
}

# ---------------------------------------------------------------------------
# Record of the changes
# ---------------------------------------------------------------------------
# The cells and nets that the ECO touches are found by comparing the design
# with its state before the edits: new and resized cells, and every net
# whose pins changed. A level's own edits may name more with eco_touch.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set touched_cells [dict create]
set touched_nets  [dict create]

# Records what a level's own edits changed (eco_touch cells NAMES, or nets)
proc eco_touch {kind names} {
  switch $kind {
    cells   { foreach name $names { dict set ::touched_cells $name 1 } }
    nets    { foreach name $names { dict set ::touched_nets $name 1 } }
    default { error "eco_touch: kind $kind is neither cells nor nets" }
  }
}

# The cells and pins of the design, before a step
proc design_state {} {
  return [list [cell_states] [net_pins]]
}

# Outline and pin shapes of a master, which a swap to another master with
# the same keeps every wire fitting (the threshold voltage flavours of a cell)
proc master_layout {name} {
  set master [[ord::get_db] findMaster $name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Counts a step's changes against the state before it, and records them. A
# cell swapped to a master of the same layout keeps its wires and place.
proc count_changes {kind before} {
  lassign $before cells pins
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
      dict set ::touched_cells $name 1
    } elseif {[set was [lindex [dict get $cells $name] 0]] ne [[$inst getMaster] getName]} {
      incr resized
      if {[master_layout $was] ne [master_layout [[$inst getMaster] getName]]} {
        dict set ::touched_cells $name 1
      }
    }
  }
  set removed [expr {[dict size $cells] + $added - [llength [[ord::get_db_block] getInsts]]}]
  set changed 0
  dict for {name now} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
      incr changed
      dict set ::touched_nets $name 1
    }
  }
  puts "\[10_finish\] eco $kind: $added cells added, $resized resized, $removed removed, $changed nets rewired"
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------
# A level's settings may ask for several rounds (eco_rounds). Each round
# after the first extracts the routed result again and repairs what still
# misses its margins, under windowed coupling where the level asks for it;
# the rounds end early once nothing misses. The body of the loop below runs
# once for each round and ends after the routing of the touched nets.
if {![info exists eco_rounds]} { set eco_rounds 1 }
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
if {$eco_round > 1} {
  extract_for_eco $build_dir/eco/round$eco_round.spef
  windowed_parasitics $build_dir/eco/round$eco_round.spef $build_dir/eco/round$eco_round
  report_eco_slack "round $eco_round"
  if {[sta::worst_slack_cmd max] >= [sta::time_ui_sta $eco_setup_margin]
      && [sta::worst_slack_cmd min] >= [sta::time_ui_sta $eco_hold_margin]} {
    puts "\[10_finish\] round $eco_round: every margin is met, no further round"
    break
  }
  set touched_cells [dict create]
  set touched_nets  [dict create]
}

set start_cells [cell_states]
global_route -start_incremental

# ---------------------------------------------------------------------------
# Edits of the level
# ---------------------------------------------------------------------------
set level_eco $::env(FLOW_DIR)/$level/eco.tcl
if {[file exists $level_eco] && $eco_round == 1} {
  set before [design_state]
  source $level_eco
  count_changes "$level edits" $before
}

# ---------------------------------------------------------------------------
# Repairs
# ---------------------------------------------------------------------------
# Each repair runs only where its limit or margin is missed. No buffer is
# taken out and no gate is copied, and the options of ECO_SETTINGS keep cells
# in place and logic whole, so that the netlist differs from the routed one
# by sizes and buffers alone.
source $::env(ECO_SETTINGS)

set before [design_state]
if {[limit_violations] > 0} {
  repair_design
}
count_changes "slew and load" $before

# With windowed crosstalk the repairs keep their own margins, for what the
# flow's extraction and timer read otherwise than sign-off's.
if {[info exists xtalk_factors]} {
  lassign $xtalk_margins eco_setup_margin eco_hold_margin
} else {
  set eco_setup_margin $setup_margin
  set eco_hold_margin  $hold_margin
}

set before [design_state]
if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $eco_setup_margin]} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_gate_cloning {*}$eco_setup_options
}
count_changes setup $before

set before [design_state]
if {[sta::worst_slack_cmd min] < [sta::time_ui_sta $eco_hold_margin]} {
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
}
count_changes hold $before

# ---------------------------------------------------------------------------
# Legalizing
# ---------------------------------------------------------------------------
# Cells of the routed design that stand elsewhere than at the start, which
# join the touched ones
proc moved_cells {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} { continue }
    lassign [dict get $::start_cells $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
      dict set ::touched_cells $name 1
    }
  }
  return $moved
}

moved_cells
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} { continue }
  if {[dict exists $touched_cells [$inst getName]]} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
adopt_strays $fence_reach
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "\[10_finish\] eco legalizing: [moved_cells] cells of the routed design moved, [llength $locked] locked"

set block [ord::get_db_block]
dict for {name -} $touched_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] 1 }
  }
}

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------
set rerouted [lsort [dict keys $touched_nets]]
destroy_wires $rerouted
global_route -end_incremental

set drc_file $build_dir/reports/10_finish.route.drc
lappend rerouted {*}[detailed_route_retrying $drc_file "\[10_finish\] eco"]
set rerouted [lsort -unique $rerouted]
puts "\[10_finish\] eco route: [llength $rerouted] nets rerouted, router violations [router_violations $drc_file]"
}

# ---------------------------------------------------------------------------
# Fillers and checks
# ---------------------------------------------------------------------------
# Fillers only: decap cells placed after routing can break spacing to wires.
filler_placement $filler_masters
global_connect
check_placement -verbose
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $build_dir/reports/10_finish.drc

# The database and DEF are written before the last extraction.
set final_dir $build_dir/final
file mkdir $final_dir
save_stage 10_finish
write_def $final_dir/$design.def
write_verilog -remove_cells $physical_cells $final_dir/$design.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
extract_for_eco $build_dir/eco/after.spef
report_eco_slack after
if {[info exists xtalk_factors]} {
  windowed_parasitics $build_dir/eco/after.spef $build_dir/eco/after
  report_eco_slack "after, windowed"
  foreach file [glob -nocomplain $build_dir/eco/*.x*.spef $build_dir/eco/round*.spef] { file delete $file }
}
report_stage 10_finish
report_clocks 10_finish
report_gate 10_finish
puts "\[10_finish\] wiring faults $wiring_faults"
puts "\[10_finish\] checks: router violations [router_violations $build_dir/reports/10_finish.drc]"
