# ===========================================================================
# platform.tcl : ASAP7 views and stage helpers of both levels
# ===========================================================================

# ---------------------------------------------------------------------------
# Kit files
# ---------------------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags      {R L SL}

set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cell Liberty of one corner (SS, TT or FF)
proc kit_libs {corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_%C_nldm_211120.lib.gz INVBUF_%_%C_nldm_220122.lib.gz OA_%_%C_nldm_211120.lib.gz
                   SEQ_%_%C_nldm_220123.lib SIMPLE_%_%C_nldm_211120.lib.gz} {
      lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_[string map [list %C $corner % $vt] $group]
    }
  }
  return $libs
}

# Corners of the timing sessions. Placement times the slow corner alone; the
# clock tree and later stages add the fast one for hold.
set timing_corners {SS}

set site_name    asap7sc7p5t
set site_width   0.054
set row_height   0.270
set tap_master   TAPCELL_ASAP7_75t_R

# Cells that repair and buffering leave alone
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# ---------------------------------------------------------------------------
# Stage helpers
# ---------------------------------------------------------------------------
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)

# A macro is {lef lib} with one view for every corner, or {lef {SS lib FF lib ...}}
proc macro_lib {macro corner} {
  set views [lindex $macro 1]
  if {[llength $views] == 1} { return $views }
  return [dict get $views $corner]
}

proc read_kit {macros} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach macro $macros { read_lef [lindex $macro 0] }

  # The first Liberty file sets the units, so the cells' go first.
  if {[llength $::timing_corners] == 1} {
    set corner [lindex $::timing_corners 0]
    foreach lib [kit_libs $corner] { read_liberty $lib }
    foreach macro $macros { read_liberty [macro_lib $macro $corner] }
    return
  }
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach lib [kit_libs $corner] { read_liberty -corner $corner $lib }
    foreach macro $macros { read_liberty -corner $corner [macro_lib $macro $corner] }
  }
}

proc load_timing {sdc_files} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_modes $sdc_files
  } else {
    foreach sdc $sdc_files { read_sdc -mode func $sdc }
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Behind the tree, shift joins func as a mode of its own at every corner, so
# that hold repair covers the scan paths, which func cuts.
proc read_modes {sdc_files} {
  foreach sdc $sdc_files { read_sdc -mode func $sdc }
  set_propagated_clock [all_clocks]
  if {![info exists ::env(SHIFT_SDC)] || [llength $::timing_corners] < 2} { return }
  read_sdc -mode shift $::env(SHIFT_SDC)
  foreach corner $::timing_corners {
    set libs [concat [kit_libs $corner] [lmap macro $::macro_views {macro_lib $macro $corner}]]
    define_scene shift_$corner -mode shift -liberty $libs
  }
  set_mode shift
  set_propagated_clock [all_clocks]

  # A level may add scan capture (scan_mode high) as a mode of its own, whose
  # paths through the test bypasses func cuts: run r34's repair, which did
  # not see them, left capture 112 ps short at SS behind hold buffers that
  # the other modes had asked for.
  # The tree is built without it (cts.tcl sets ::capture_after_tree): built
  # with capture loaded, run r35's tree set the east strip's port registers
  # 48 ps after the mean arrival, over the port skew limit.
  if {[info exists ::env(CAPTURE_SDC)] && $::env(CAPTURE_SDC) ne ""
      && !([info exists ::capture_after_tree] && $::capture_after_tree)} {
    foreach sdc [concat [list $::env(CAPTURE_SDC)] [lrange $sdc_files 1 end]] { read_sdc -mode capture $sdc }
    foreach corner $::timing_corners {
      set libs [concat [kit_libs $corner] [lmap macro $::macro_views {macro_lib $macro $corner}]]
      define_scene capture_$corner -mode capture -liberty $libs
    }
    set_mode capture
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc open_stage {stage macros sdc_files} {
  read_kit $macros
  read_db $::build_dir/pnr/$stage.odb
  load_timing $sdc_files

  # Settings of the tool itself, kept apart from the flow
  if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
  }
}

proc save_stage {stage} {
  file mkdir $::build_dir/pnr
  write_db  $::build_dir/pnr/$stage.odb
  write_def $::build_dir/pnr/$stage.def
}

proc dbu_to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_um {value} {
  return [format %.3f [dbu_to_um $value]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Instances whose master's name matches a pattern, sorted by name
proc find_insts_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Area of a master in um2; a flop counts with its scan twin's area
proc scan_area {master scan_twins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name [$master getName]
  foreach {from to} $scan_twins {
    if {[regexp $from $name]} {
      set twin [[ord::get_db] findMaster [regsub $from $name $to]]
      if {$twin ne "NULL" && $twin ne ""} { set master $twin }
      break
    }
  }
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell area, macros apart, in um2
proc std_cell_area {scan_twins} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set area [expr {$area + [scan_area $master $scan_twins]}]
  }
  return $area
}

# Removes the rows, or the parts of them, that lie inside a box (um)
proc cut_rows_in_box {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap v $box {expr {round($v * $dbu)}}] bx1 by1 bx2 by2
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMax] <= $by1 || [$rbox yMin] >= $by2} { continue }
    if {[$rbox xMax] <= $bx1 || [$rbox xMin] >= $bx2} { continue }
    set site    [$row getSite]
    set step    [$row getSpacing]
    set orient  [$row getOrient]
    set name    [$row getName]
    set rx1 [$rbox xMin]
    set rx2 [$rbox xMax]
    set ry  [$rbox yMin]
    odb::dbRow_destroy $row
    set left [expr {($bx1 - $rx1) / $step}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_w $site $rx1 $ry $orient HORIZONTAL $left $step
    }
    set start [expr {$rx1 + int(ceil(double($bx2 - $rx1) / $step)) * $step}]
    set right [expr {($rx2 - $start) / $step}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_e $site $start $ry $orient HORIZONTAL $right $step
    }
  }
}

# Box of a placement region in um, from its first rectangle
proc region_box_um {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} { error "no region $name" }
  set box [lindex [$region getBoundaries] 0]
  return [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {dbu_to_um $v}]
}

# Takes every cell that lies outside its fence out of the fence's group and
# returns their count. Repair adds its new cells to the group of the net that
# it splits, so a buffer of a net between two fences can belong to one that
# lies far away, and legalizing would drag it there.
proc release_strays {} {
  set count 0
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    set fence [lindex [$region getBoundaries] 0]
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] ||
          [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
        $group removeInst $inst
        incr count
      }
    }
  }
  puts "fences: $count cells outside their fence left its group"
  return $count
}

# Puts every movable cell that belongs to no group, and stands in a fence or
# within reach of one, into the group of the nearest fence, and returns their
# count. The fences are exclusive, so clock, repair and stray buffers that
# belong to none are otherwise legalized into the channels between the
# partitions, where their wires back to the strips overflowed global routing.
# Cells further out serve nets that cross the die and stay in the channels.
proc adopt_strays {reach} {
  set reach [expr {round($reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set fences {}
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $fences]} { return 0 }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL"} { continue }
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} { continue }
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach fence $fences {
      lassign $fence group x1 y1 x2 y2
      set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
      set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
      if {$best eq "" || $dx + $dy < $best_distance} {
        set best $group
        set best_distance [expr {$dx + $dy}]
      }
    }
    if {$best_distance > $reach} { continue }
    $best addInst $inst
    incr count
  }
  puts "fences: $count cells without a group joined the nearest fence"
  return $count
}

# Marks the net between each signal port and its buffer dont_touch, so that
# later repair keeps one buffer at every port, as sign-off asks. Setup repair
# had taken four of them out again. Clock ports are left to the tree.
proc keep_port_buffers {clock_ports} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    if {[$bterm getName] in $clock_ports} { continue }
    $net setDoNotTouch 1
    incr count
  }
  puts "ports: $count port nets kept"
}

# Routing obstructions over a box on every layer of a list
proc block_routing {box layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap v $box {expr {round($v * $dbu)}}] x1 y1 x2 y2
  foreach name $layers {
    odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
  }
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers that they talk to. Their clock pins are taken off
# the net before the tree is built, and each is hung afterwards on the
# nearest leaf net that also clocks registers.
proc detach_macro_clocks {pattern pin_name} {
  set detached {}
  foreach inst [find_insts_of $pattern] {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
  puts "clock: [llength $detached] macro clock pins detached"
  return $detached
}

# Leaf nets of a clock tree: nets of the clock network that reach the clock
# pin of a register, as {net x y}, at the driver's location
proc clock_leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isSequential]} {
        set clocks_register 1
      }
    }
    if {$driver eq "" || !$clocks_register} { continue }
    lassign [$driver getAvgXY] found x y
    if {!$found} { lassign [[$driver getInst] getLocation] x y }
    lappend leaves [list $net $x $y]
  }
  return $leaves
}

# The driver of a leaf net, as {instance input-net}
proc leaf_driver {leaf} {
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [list [$iterm getInst] [$input getNet]]
      }
    }
  }
  error "clock: no driver with an input on [$leaf getName]"
}

# Each macro clock pin gets a leaf of its own: a copy of the nearest leaf's
# buffer, fed from that leaf's parent net and placed at the pin. On a leaf
# net itself the macro's load slowed the edge at 64 registers beyond the
# slew limit, and on the parent net it put the leaves below it late.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set leaves [clock_leaf_nets]
  if {![llength $leaves]} { error "clock: no leaf net of a register tree found" }
  foreach entry $detached {
    lassign $entry iterm original
    lassign [$iterm getAvgXY] found px py
    if {!$found} { lassign [[$iterm getInst] getLocation] px py }
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net x y
      # The tree builder names each net after its clock's root net.
      if {![string match *_$original [$net getName]]} { continue }
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "" } { error "clock: no leaf of $original near [[$iterm getInst] getName]" }
    lassign [leaf_driver $best] driver parent
    set macro [[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_macro_$macro]
    set net [odb::dbNet_create $block clknet_macro_$macro]
    $net setSigType CLOCK
    set input ""
    set output ""
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} { set input $pin }
      if {[$pin isOutputSignal]} { set output $pin }
    }
    $input connect $parent
    $output connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($px)}] [expr {round($py)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s/%s on its own %s from %s, beside the leaf %s %.1f um away (was %s)" $macro \
            [[$iterm getMTerm] getName] [[$driver getMaster] getName] [$parent getName] [$best getName] \
            [dbu_to_um $best_distance] $original]
  }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
proc core_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  return [dict create core_um2 $core_area cell_um2 $cells macro_um2 $macros row_um2 $rows \
            row_util_pct [expr {100.0 * $cells / $rows}] \
            core_util_pct [expr {100.0 * ($cells + $macros) / $core_area}]]
}

proc report_stage {stage} {
  file mkdir $::build_dir/reports
  set file $::build_dir/reports/$stage.rpt
  set util [core_utilization]
  set fh [open $file w]
  puts $fh "stage            $stage"
  dict for {key value} $util {
    puts $fh [format "%-16s %.2f" $key $value]
  }
  close $fh
  sta::redirect_file_append_begin $file
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -digits 1
  sta::redirect_file_end
  puts "\[$stage\] [format {cells %.0f um2, rows %.1f%%, core %.1f%%} [dict get $util cell_um2] [dict get $util row_util_pct] [dict get $util core_util_pct]]"
  if {[llength [all_clocks]] > 0} {
    puts "\[$stage\] wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ([sta::unit_scaled_suffix time])"
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    sta::redirect_file_append_begin $file
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay min -digits 1
    sta::redirect_file_end
    puts "\[$stage\] hold wns [sta::format_time [sta::worst_slack_cmd min] 1] tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ([sta::unit_scaled_suffix time])"

    # Each mode and corner on its own, with its worst paths
    foreach scene [sta::scenes] {
      set name [$scene name]
      sta::redirect_file_append_begin $file
      puts "\n==== scene $name"
      report_checks -path_delay max -scenes $name -group_path_count 3 -format end
      report_checks -path_delay min -scenes $name -group_path_count 3 -format end
      report_checks -path_delay max -scenes $name -digits 1
      sta::redirect_file_end
      puts "\[$stage\] scene $name: setup [scene_worst $name max], hold [scene_worst $name min] (ps)"
    }
  }
}

# Worst slack of one scene, from its endpoint table
proc scene_worst {scene delay} {
  with_output_to_variable text {report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1 -digits 1}
  set worst ""
  foreach {all slack} [regexp -all -inline {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

proc report_clocks {stage} {
  set file $::build_dir/reports/$stage.clocks.rpt
  sta::redirect_file_begin $file
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
  sta::redirect_file_end
}

# ---------------------------------------------------------------------------
# Gate figures
# ---------------------------------------------------------------------------
# Written as one "key value" line each, with the offending names after the
# count, for scripts/flow_gate.tcl.
proc illegal_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
      lappend bad "[$inst getName]:unplaced"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
              [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend bad "[$inst getName]:outside"
    } elseif {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend bad "[$inst getName]:off-grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} { continue }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend bad "[$first getName]:overlaps:[$second getName]"
      }
    }
  }
  return $bad
}

proc unconnected_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $open
}

# Unconstrained endpoints, less the input ports that reach no cell: the
# timer lists an unread input as an endpoint, though it ends no path. Those
# are named in the report, and sign-off's [[allow]] lists them.
proc unconstrained_endpoints {stage} {
  set file $::build_dir/reports/$stage.unconstrained.txt
  check_setup -verbose -unconstrained_endpoints > $file
  set fh [open $file]
  set text [read $fh]
  close $fh
  if {![regexp {(\d+) unconstrained endpoints?} $text -> count]} { return 0 }
  set unread {}
  foreach name [lrange [split [string trim $text] \n] 1 end] {
    set bterm [[ord::get_db_block] findBTerm [string trim $name]]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} { lappend unread [string trim $name] }
  }
  if {[llength $unread]} {
    set fh [open $file a]
    puts $fh "Unread inputs, which end no path: $unread"
    close $fh
  }
  return [expr {$count - [llength $unread]}]
}

# Signal nets of two pins or more that have no wire
proc unrouted_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
  }
  return $open
}

# Drops the wires of the named nets; returns how many had one
proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Detailed routing after an ECO. The router can stop with DRT-1231 on a pin
# without an access point, on a net that the ECO did not touch. Such nets
# lose their wires as well and the route is run again, three times at most.
# Returns the names of those nets; prefix opens the log lines.
proc detailed_route_retrying {drc_file prefix} {
  set block [ord::get_db_block]
  set rerouted {}
  for {set round 1} {1} {incr round} {
    if {![catch {detailed_route -output_drc $drc_file} message]} { break }
    set pins [regexp -all -inline {No access point for ([^ ]+?)\.?(?:\s|$)} $message]
    if {$round > 3 || ![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
    set nets {}
    foreach {- pin} $pins {
      set iterm [$block findITerm $pin]
      set net [expr {$iterm eq "NULL" ? [[$block findBTerm $pin] getNet] : [$iterm getNet]}]
      if {$net ne "NULL"} { lappend nets [$net getName] }
    }
    puts "$prefix route $round: DRT-1231 on [llength $nets] nets, routed again: $nets"
    lappend rerouted {*}$nets
    destroy_wires $nets
  }
  return $rerouted
}

# Violations in the router's own report, one 'violation type' entry each
proc router_violations {file} {
  if {![file exists $file]} { return -1 }
  set fh [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
  return $count
}

proc report_gate {stage} {
  file mkdir $::build_dir/reports
  set macros   [illegal_macros]
  set supplies [unconnected_supply_pins]
  set fh [open $::build_dir/reports/$stage.gate w]
  puts $fh [format "%-24s %s" stage $stage]
  puts $fh [format "%-24s %s" setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]]
  puts $fh [format "%-24s %s" setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $fh [format "%-24s %s" hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]]
  }
  puts $fh [format "%-24s %d" unconstrained_endpoints [unconstrained_endpoints $stage]]
  puts $fh [format "%-24s %d %s" illegal_macros [llength $macros] [lrange $macros 0 9]]
  puts $fh [format "%-24s %d %s" unconnected_supply_pins [llength $supplies] [lrange $supplies 0 9]]
  # Routed stages: nets without wires and the router's violations, from the
  # last full route or from the top's RTL ECO
  if {$stage in {9_detail_route 9_rtl_eco 10_finish}} {
    set open [unrouted_nets]
    set routed [expr {$stage eq "9_rtl_eco" ? $stage : "9_detail_route"}]
    puts $fh [format "%-24s %d %s" unrouted_nets [llength $open] [lrange $open 0 9]]
    puts $fh [format "%-24s %d" router_drc_violations [router_violations $::build_dir/reports/$routed.drc]]
  }
  close $fh
}
