# ===========================================================================
# floorplan.tcl : partition outline, macros, keep-outs, taps and pins
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source [file dirname [info script]]/settings.tcl

read_kit $macro_views
read_verilog $::env(NETLIST)
link_design $design
load_timing $::env(SDC)

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set kernel [find_insts_of $kernel_master]
set images {}
foreach inst [find_insts_of $image_master] {
  regexp {img(\d+)} [$inst getName] -> index
  lappend images [list $index $inst]
}
set images [lmap pair [lsort -integer -index 0 $images] {lindex $pair 1}]
if {[llength $kernel] != 1 || [llength $images] != 4} {
  error "expected one $kernel_master and four $image_master, found [llength $kernel] and [llength $images]"
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set macro_width  [expr {[[[lindex $images 0] getMaster] getWidth] / double($dbu)}]
set image_height [expr {[[[lindex $images 0] getMaster] getHeight] / double($dbu)}]
set kernel_height [expr {[[[lindex $kernel 0] getMaster] getHeight] / double($dbu)}]
set column_height [expr {max($kernel_height + $image_height + $macro_stack_gap, 3 * $image_height + 2 * $macro_stack_gap)}]

# Utilization counts cells, taps and macros over the core, as sign-off does.
set cell_area  [std_cell_area $scan_twins]
set macro_area 0.0
foreach inst [concat $kernel $images] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area  [expr {($cell_area + $macro_area) / $target_util}]
set width      [expr {sqrt($core_area / $aspect_ratio) + 2 * $core_margin}]
set die_width  [snap $width [expr {2 * $site_width}]]
set die_height [snap [expr {max($aspect_ratio * $die_width, $min_height)}] [expr {2 * $row_height}]]
puts [format "outline %.3f x %.3f um for %.0f um2 of cells" $die_width $die_height $cell_area]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Pins face east. The columns stand on the south edge, below the corner, and
# their origins sit on the M4 track grid so that the mirrored pins are on track.
# Stacked macros keep a small gap: the lowest pin lies 48 nm above the edge,
# and its wire broke M4 spacing to the obstruction of an abutting macro.
set x_edge  $core_margin
set x_inner [expr {ceil(($core_margin + $macro_width + $column_gap) / $site_width - 1e-6) * $site_width}]
set y_base  [expr {ceil($core_margin / $macro_y_grid - 1e-6) * $macro_y_grid}]

set columns [list \
  [list $x_edge  [list [lindex $kernel 0] [lindex $images 0]]] \
  [list $x_inner [lrange $images 1 3]]]
foreach column $columns {
  lassign $column x insts
  set y $y_base
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orient -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $macro_stack_gap}]
  }
}

# Cell-free gap between the columns
set gap_box [list [expr {$x_edge + $macro_width}] $y_base $x_inner [expr {$y_base + $column_height}]]
create_blockage -region $gap_box

# ---------------------------------------------------------------------------
# Monitor corner
# ---------------------------------------------------------------------------
set corner_box [list 0 [expr {$die_height - $corner_size}] $corner_size $die_height]
create_blockage -region $corner_box
block_routing $corner_box $corner_layers
cut_rows_in_box $corner_box

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
# Row pieces narrower than the minimum get no tap, so they are dropped here
# rather than left to hold untapped cells.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The pins keep to the south end of the west edge. In every orientation at
# the top that end lies along the horizontal channel, so the boundary
# registers and the nets shared by a north and south pair meet there.
# The top adds the results of a pair on arrival, so they take the very end.
set_io_pin_constraint -pin_names [get_ports res_*] -region left:0-$result_pin_span
place_pins -hor_layers $pin_layer -ver_layers M5 \
  -exclude top:* -exclude right:* -exclude bottom:* \
  -exclude left:$pin_span-$die_height

save_stage 1_floorplan
report_stage 1_floorplan
