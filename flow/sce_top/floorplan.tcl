# ===========================================================================
# floorplan.tcl : top outline, partitions, macros, keep-outs and pins
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
source [file dirname [info script]]/settings.tcl

read_kit $macro_views
read_verilog $::env(NETLIST)
link_design $design
load_timing $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc size_um {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set part_insts [find_insts_of $partition_master]
if {[llength $part_insts] != 4} {
  error "expected four $partition_master instances, found [llength $part_insts]"
}
lassign [size_um [lindex $part_insts 0]] part_width part_height

set channel_x [snap $channel $site_width]
set channel_y [snap $channel [expr {2 * $row_height}]]

# The two rows of buffer macros can be taller than the partitions with their
# channel. The partitions then stand in the middle of the height.
lassign [size_um [lindex [find_insts_of $buffer_master] 0]] buffer_width buffer_height
lassign [size_um [lindex [find_insts_of $table_master] 0]] table_width table_height
set array_height  [expr {2 * $part_height + $channel_y}]
set stack_height  [expr {2 * $buffer_height + 2 * $macro_halo}]
set core_height   [expr {ceil(max($array_height, $stack_height) / (2 * $row_height) - 1e-6) * 2 * $row_height}]
set array_y       [expr {$core_margin + floor(($core_height - $array_height) / (4 * $row_height) + 1e-6) * 2 * $row_height}]

# ---------------------------------------------------------------------------
# Strip widths
# ---------------------------------------------------------------------------
# Registers keep their unit's name and the gates between them don't. A gate
# counts with a region when every register or partition that it feeds lies in
# that region, and all else counts with the logic column. A gate that drives a
# partition pin or a port goes with that pin's region whatever else it feeds,
# since those pins have the tightest budgets. Each strip then gets the width
# that holds its cells at the target utilization over the core height.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc register_region {name} {
  foreach {region patterns} $::regions {
    if {[matches_any $name $patterns]} { return $region }
  }
  return column
}

proc cone_region {inst} {
  set name [$inst getName]
  if {[info exists ::cone_regions($name)]} { return $::cone_regions($name) }
  set ::cone_regions($name) column
  set found {}
  set boundary {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach port [[$iterm getNet] getBTerms] {
      dict set boundary [register_region [$port getName]] 1
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} { continue }
      set other [$load getInst]
      if {[[$other getMaster] isBlock]} {
        dict set boundary [register_region [$other getName]] 1
      } elseif {[is_register $other]} {
        dict set found [register_region [$other getName]] 1
      } else {
        dict set found [cone_region $other] 1
      }
    }
  }
  if {[dict size $boundary] == 1} {
    set ::cone_regions($name) [dict keys $boundary]
  } elseif {[dict size $boundary] == 0 && [dict size $found] == 1} {
    set ::cone_regions($name) [dict keys $found]
  }
  return $::cone_regions($name)
}

set region_cells [dict create column {} east {} west {}]
set region_area  [dict create column 0.0 east 0.0 west 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set region [expr {[is_register $inst] ? [register_region [$inst getName]] : [cone_region $inst]}]
  dict lappend region_cells $region $inst
  dict set region_area $region [expr {[dict get $region_area $region] + [scan_area [$inst getMaster] $scan_twins]}]
}
foreach {region patterns} $regions {
  set registers 0
  foreach inst [dict get $region_cells $region] { incr registers [is_register $inst] }
  if {$registers == 0} { error "no register matches $patterns of region $region" }
}

proc strip_width {area minimum} {
  set width [expr {$area / $::target_util / $::core_height}]
  return [expr {max($minimum, ceil($width / $::site_width - 1e-6) * $::site_width)}]
}

# The tables stand in the logic column, so their footprint is added to it.
set buffer_block  [expr {ceil((3 * $buffer_width + 3 * $column_gap) / $site_width - 1e-6) * $site_width}]
set table_block   [expr {($table_width + 2 * $macro_halo) * (2 * $table_height + 2 * $macro_halo)}]
set column_width  [strip_width [expr {[dict get $region_area column] + $target_util * $table_block}] $column_min]
set west_fence    [strip_width [dict get $region_area west] $fence_min]
set east          [strip_width [dict get $region_area east] $east_strip_min]
set west          [expr {$buffer_block + $column_width + $west_fence}]
puts [format "strips: cells of the column %.0f um2, west unit %.0f um2, east strip %.0f um2" \
        [dict get $region_area column] [dict get $region_area west] [dict get $region_area east]]
puts [format "strips: west %.3f um (buffer macros %.3f, column %.3f, west unit %.3f), east %.3f um" \
        $west $buffer_block $column_width $west_fence $east]

set die_width  [expr {2 * $core_margin + $west + 2 * $part_width + $channel_x + $east}]
set die_height [expr {2 * $core_margin + $core_height}]
puts [format "outline %.3f x %.3f um around partitions of %.3f x %.3f um" \
        $die_width $die_height $part_width $part_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
set column_x [dict create \
  west [expr {$core_margin + $west}] \
  east [expr {$core_margin + $west + $part_width + $channel_x}]]
set row_y [dict create \
  south $array_y \
  north [expr {$array_y + $part_height + $channel_y}]]

set corner_boxes {}
foreach {name orient column row} $partitions {
  set x [dict get $column_x $column]
  set y [dict get $row_y $row]
  # Without -exact the placer moves the block to put its pins on the tracks,
  # which the mirrored copies otherwise miss.
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  puts [format "partition %s %s at %.3f %.3f" $name $orient $x $y]

  # The monitor corner lies at the master's north-west corner.
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set corner_x [expr {$flip_x ? $x + $part_width - $corner_size : $x}]
  set corner_y [expr {$flip_y ? $y : $y + $part_height - $corner_size}]
  lappend corner_boxes [list $corner_x $corner_y [expr {$corner_x + $corner_size}] [expr {$corner_y + $corner_size}]]
}

# Over a partition the top routes on M7 only, and never over its corner.
foreach box $corner_boxes {
  block_routing $box $corner_layers
}

# The horizontal channel between the partitions carries every wire between
# the strips, some 550 with the scan enable's tree. Repair buffers legalized
# all along it had run it over at the west mouth, and with no rows at all the
# clock trunk to the east strip went unbuffered. It keeps rows only in a few
# small islands, each as wide as the shortest row that gets a tap and a few
# rows high, so that they hold repeaters and little else.
set channel_x1 [dict get $column_x west]
set channel_x2 [expr {[dict get $column_x east] + $part_width}]
set channel_y1 [expr {$array_y + $part_height}]
set channel_y2 [expr {$channel_y1 + $channel_y}]
set band_y1 [expr {$channel_y1 + floor(($channel_y - $island_height) / 2 / $row_height) * $row_height}]
set band_y2 [expr {$band_y1 + $island_height}]
set cut_from $channel_x1
foreach share $channel_islands {
  set centre [expr {$channel_x1 + $share * ($channel_x2 - $channel_x1)}]
  set island_x1 [expr {$centre - $row_min_width / 2 - $site_width}]
  set island_x2 [expr {$centre + $row_min_width / 2 + $site_width}]
  cut_rows_in_box [list $cut_from $channel_y1 $island_x1 $channel_y2]
  cut_rows_in_box [list $island_x1 $channel_y1 $island_x2 $band_y1]
  cut_rows_in_box [list $island_x1 $band_y2 $island_x2 $channel_y2]
  set cut_from $island_x2
}
cut_rows_in_box [list $cut_from $channel_y1 $channel_x2 $channel_y2]

# ---------------------------------------------------------------------------
# West strip macros
# ---------------------------------------------------------------------------
# Two rows of three buffer macros at the west edge, pins east, and the two
# tables east of them astride the horizontal channel. Each instance is found
# by its master and the wrapper name in its path.
proc wrapper_insts {master} {
  set found {}
  foreach inst [find_insts_of $master] {
    if {![regexp {(u_[a-z]+\d*)[./_]+u_mem} [$inst getName] -> wrapper]} {
      regexp {(u_[a-z]+\d*)} [$inst getName] -> wrapper
    }
    dict set found $wrapper $inst
  }
  return $found
}
set buffers [wrapper_insts $buffer_master]
set tables  [wrapper_insts $table_master]

set buffer_width [lindex [size_um [dict get $buffers [lindex $buffer_rows 0 0]]] 0]
set y_south [expr {ceil($core_margin / $macro_y_grid - 1e-6) * $macro_y_grid}]
set y_north [expr {floor(($die_height - $core_margin - $buffer_height) / $macro_y_grid + 1e-6) * $macro_y_grid}]

set x_next $core_margin
foreach row_names $buffer_rows y [list $y_south $y_north] {
  set x $core_margin
  foreach name $row_names {
    set inst [dict get $buffers $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orient -exact
    $inst setPlacementStatus FIRM
    set x [expr {ceil(($x + $buffer_width + $column_gap) / $site_width - 1e-6) * $site_width}]
  }
  set x_next [expr {max($x_next, $x)}]
}

set y_middle [expr {$array_y + $part_height + $channel_y / 2}]
lassign [size_um [dict get $tables [lindex $table_order 0]]] table_width table_height
set y [expr {floor(($y_middle - $table_height - $macro_halo / 2) / $macro_y_grid) * $macro_y_grid}]
foreach name $table_order {
  set inst [dict get $tables $name]
  place_macro -macro_name [$inst getName] -location [list $x_next $y] -orientation $macro_orient -exact
  $inst setPlacementStatus FIRM
  set y [expr {ceil(($y_middle + $macro_halo / 2) / $macro_y_grid) * $macro_y_grid}]
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# The east unit and the output stage are held to the east strip, the west
# boundary registers to a fence along the west partitions' pin edge, and all
# other logic to the column between. Without the column fence the pipeline of
# the output stage drifted east along the channel, and the replay intake with
# it, away from its pins. The placer closes a region to every other cell
# whatever its type, so each is a fence sized for its own cells.
#
# Both fences are bands about the horizontal channel, which the partitions'
# pins face and which carries every east-west wire. The placer counts a
# straight line across a partition, where only M7 runs and runs north, so a
# fence of full height let boundary registers drift to the die's edges.
set core_x2 [expr {$die_width - $core_margin}]
set core_y2 [expr {$die_height - $core_margin}]
set west_end [expr {$core_margin + $west}]

proc band {area width} {
  set height [expr {max($::fence_height, $area / $::target_util / $width)}]
  set grid [expr {2 * $::row_height}]
  set y1 [expr {max($::core_margin, floor(($::y_middle - $height / 2) / $grid) * $grid)}]
  set y2 [expr {min($::core_y2, ceil(($::y_middle + $height / 2) / $grid) * $grid)}]
  return [list $y1 $y2]
}
lassign [band [dict get $region_area east] $east] east_y1 east_y2
lassign [band [dict get $region_area west] $west_fence] west_y1 west_y2
set region_boxes [dict create \
  column [list $x_next $core_margin [expr {$west_end - $west_fence}] $core_y2] \
  east   [list [expr {$core_x2 - $east}] $east_y1 $core_x2 $east_y2] \
  west   [list [expr {$west_end - $west_fence}] $west_y1 $west_end $west_y2]]

foreach region [dict keys $region_boxes] {
  set db_region [odb::dbRegion_create $block $region]
  $db_region setRegionType EXCLUSIVE
  odb::dbBox_create $db_region {*}[lmap v [dict get $region_boxes $region] {expr {round($v * $dbu)}}]
  set group [odb::dbGroup_create $db_region $region]
  foreach inst [dict get $region_cells $region] { $group addInst $inst }
  puts [format "region %s: %d cells, %.0f um2, box %s" $region [llength [dict get $region_cells $region]] \
          [dict get $region_area $region] [dict get $region_boxes $region]]
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
# The vertical channel and the rows beside the tables are narrower than the
# minimum row, so they hold no cells.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set half     [expr {$die_height / 2}]
set west_end [expr {$core_margin + $west}]
set east_beg [expr {$die_width - $core_margin - $east}]
set out_low  [expr {$y_middle - $out_pin_window / 2}]
set out_high [expr {$y_middle + $out_pin_window / 2}]

# The streams enter next to the middle of the west edge, where the gap
# between the two rows of buffer macros leads straight to the logic column.
set_io_pin_constraint -pin_names [get_ports det_*] -region left:$half-[expr {$half + $stream_pin_window}]
set_io_pin_constraint -pin_names [get_ports rep_*] -region left:[expr {$half - $stream_pin_window}]-$half
set_io_pin_constraint -pin_names [get_ports out_*] -region right:$out_low-$out_high
# core_clk enters below the vertical channel, so that the tree's trunk climbs
# it to the middle of the die and reaches the column and the east strip alike.
# From the south-west corner (run r26) the east strip's branch was wire-bound:
# 47 ps early at SS and 20 ps late at FF against the mean, which broke the
# output stream's setup at SS and its input hold at FF.
set clock_x [expr {[dict get $column_x east] - $channel_x / 2}]
set_io_pin_constraint -pin_names [get_ports core_clk] -region bottom:[expr {$clock_x - 2}]-[expr {$clock_x + 2}]
set_io_pin_constraint -pin_names [get_ports {ahb_* fab_irq tap_* scan_in* scan_en scan_mode core_rst_n fab_clk fab_rst_n}] \
  -region bottom:0-$west_end
set_io_pin_constraint -pin_names [get_ports scan_out*] -region bottom:$east_beg-$die_width
place_pins -hor_layers $side_pin_layer -ver_layers $south_pin_layer -exclude top:*

save_stage 1_floorplan
report_stage 1_floorplan
