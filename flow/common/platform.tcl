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

set ss_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    lappend ss_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}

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

proc read_kit {macros} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach macro $macros { read_lef [lindex $macro 0] }

  # The first Liberty file sets the units, so the cells' go first.
  foreach lib $::ss_libs { read_liberty $lib }
  foreach macro $macros { read_liberty [lindex $macro 1] }
}

proc load_timing {sdc_files} {
  foreach sdc $sdc_files { read_sdc $sdc }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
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

proc unconstrained_endpoints {stage} {
  set file $::build_dir/reports/$stage.unconstrained.txt
  check_setup -verbose -unconstrained_endpoints > $file
  set fh [open $file]
  set text [read $fh]
  close $fh
  if {[regexp {(\d+) unconstrained endpoints?} $text -> count]} { return $count }
  return 0
}

proc report_gate {stage} {
  file mkdir $::build_dir/reports
  set macros   [illegal_macros]
  set supplies [unconnected_supply_pins]
  set fh [open $::build_dir/reports/$stage.gate w]
  puts $fh [format "%-24s %s" stage $stage]
  puts $fh [format "%-24s %s" setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]]
  puts $fh [format "%-24s %s" setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]]
  puts $fh [format "%-24s %d" unconstrained_endpoints [unconstrained_endpoints $stage]]
  puts $fh [format "%-24s %d %s" illegal_macros [llength $macros] [lrange $macros 0 9]]
  puts $fh [format "%-24s %d %s" unconnected_supply_pins [llength $supplies] [lrange $supplies 0 9]]
  close $fh
}
