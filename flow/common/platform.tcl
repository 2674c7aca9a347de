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

proc load_timing {sdc} {
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc open_stage {stage macros sdc} {
  read_kit $macros
  read_db $::build_dir/pnr/$stage.odb
  load_timing $sdc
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

# Cell area, macros apart, in um2; flops count with their scan twin's area
proc std_cell_area {scan_twins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set name [$master getName]
    foreach {from to} $scan_twins {
      if {[regexp $from $name]} {
        set twin [[ord::get_db] findMaster [regsub $from $name $to]]
        if {$twin ne "NULL" && $twin ne ""} { set master $twin }
        break
      }
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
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
