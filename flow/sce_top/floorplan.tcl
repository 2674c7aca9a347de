# ===========================================================================
# floorplan.tcl : top outline, partitions, macros, keep-outs and pins
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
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

set west     [snap $west_strip $site_width]
set east     [snap $east_strip $site_width]
set channel_x [snap $channel $site_width]
set channel_y [snap $channel [expr {2 * $row_height}]]

# The two rows of buffer macros can be taller than the partitions with their
# channel. The partitions then stand in the middle of the height.
set buffer_height [lindex [size_um [lindex [find_insts_of $buffer_master] 0]] 1]
set array_height  [expr {2 * $part_height + $channel_y}]
set stack_height  [expr {2 * $buffer_height + 2 * $macro_halo}]
set core_height   [expr {ceil(max($array_height, $stack_height) / (2 * $row_height) - 1e-6) * 2 * $row_height}]
set array_y       [expr {$core_margin + floor(($core_height - $array_height) / (4 * $row_height) + 1e-6) * 2 * $row_height}]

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
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM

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

set_io_pin_constraint -pin_names [get_ports det_*] -region left:$half-$die_height
set_io_pin_constraint -pin_names [get_ports rep_*] -region left:0-$half
set_io_pin_constraint -pin_names [get_ports out_*] -region right:$out_low-$out_high
set_io_pin_constraint -pin_names [get_ports {ahb_* fab_irq tap_* scan_in* scan_en scan_mode core_* fab_clk fab_rst_n}] \
  -region bottom:0-$west_end
set_io_pin_constraint -pin_names [get_ports scan_out*] -region bottom:$east_beg-$die_width
place_pins -hor_layers $side_pin_layer -ver_layers $south_pin_layer -exclude top:*

save_stage 1_floorplan
report_stage 1_floorplan
