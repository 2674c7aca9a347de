# ===========================================================================
# pdn.tcl : top grid, partition landings and bump feed points
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_stage 1_floorplan $macro_views $::env(SDC)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M5 and M6 stay in the strips and channels, M7 to M9 run over everything.
# Every fourth M9 pair is centred on a bump column.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set m9_offset [expr {fmod($bump_pitch / 2 - $bump_pair_gap / 2 - $m9_width, $m9_pitch)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $bump_pair_gap -pitch $m9_pitch -offset $m9_offset

# pdngen's own cut pitch between M6 and M7, and between M8 and M9, breaks the
# kit's via spacing, so both are given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions and SRAMs
# ---------------------------------------------------------------------------
# The top's M7 straps land on the partitions' M6 supply pins, twice as dense
# over the partitions as elsewhere. Sign-off draws each partition's current
# through these pins, and in run r26, with M7 at the core's 10.8 um, the M6
# pins between the landings carried up to 1.5 mA each and the partitions
# dropped 17 mV against 6 mV in the channel beside them. The halo keeps the
# top's own M5 and M6 straps off the partitions' signal pins at the edge.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid partition -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {$m7_pitch / 2}] \
  -offset $m7_offset
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

set sram_masters [list $buffer_master $table_master]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------------
# Each bump's feed point is its pad footprint on the M9 strap of its net,
# made a pin of that net. The list goes to the static IR analysis.
set m9 [$tech findLayer M9]
set columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $m9 || [$wire isVia]} { continue }
      lappend columns [list $net_name [$wire xMin] [$wire xMax]]
    }
  }
}
set columns [lsort -integer -index 1 [lsort -unique $columns]]

# Every M9 pair of a VDD and a VSS strap, then the bump columns: the pair
# nearest to half a bump pitch from the core's edge and every pair a bump
# pitch on from it.
set all_pairs {}
set pair_gap [expr {round($bump_pair_gap * $dbu)}]
foreach first [lrange $columns 0 end-1] second [lrange $columns 1 end] {
  if {[lindex $first 0] eq [lindex $second 0]} { continue }
  if {abs([lindex $second 1] - [lindex $first 2] - $pair_gap) > 1} { continue }
  lappend all_pairs [dict create x [expr {([lindex $first 2] + [lindex $second 1]) / 2}] \
                       [lindex $first 0] [lrange $first 1 2] [lindex $second 0] [lrange $second 1 2]]
}
set step [expr {round($bump_pitch / $m9_pitch)}]
set first_column [expr {[$core xMin] + round($bump_pitch / 2 * $dbu)}]
set start 0
foreach pair $all_pairs {
  if {abs([dict get $pair x] - $first_column) > round($m9_pitch / 2 * $dbu)} { incr start; continue }
  break
}
set pairs {}
for {set i $start} {$i < [llength $all_pairs]} {incr i $step} {
  set pair [lindex $all_pairs $i]
  set expected [expr {[dict get [lindex $all_pairs $start] x] + ($i - $start) / $step * round($bump_pitch * $dbu)}]
  if {abs([dict get $pair x] - $expected) > 1} { error "M9 pair $i at [dict get $pair x] is off the bump pitch" }
  lappend pairs $pair
}
if {![llength $pairs]} { error "no M9 pair lies near a bump column: [lrange $columns 0 5], core [$core xMin]" }

proc supply_bterm {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  return $bterm
}

file mkdir $build_dir/pdn
set fh [open $build_dir/pdn/bumps.tsv w]
puts $fh "# Bumps of $design, written by the layout's power grid step (um)"
puts $fh [join {bump net x y feed_layer feed_x1 feed_y1 feed_x2 feed_y2} \t]
set half_pad [expr {round($bump_pad / 2 * $dbu)}]
set die [$block getDieArea]
set bump_count 0
set row 0
for {set y [expr {[$die yMin] + round($bump_pitch / 2 * $dbu)}]} {$y + $half_pad <= [$die yMax]} \
    {set y [expr {$y + round($bump_pitch * $dbu)}]} {
  set column 0
  foreach pair $pairs {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [dict get $pair x]
    set y1 [expr {$y - $half_pad}]
    set y2 [expr {$y + $half_pad}]
    # The pad's footprint reaches every M9 strap of its net beneath it.
    set bterm [supply_bterm $net_name]
    set feeds 0
    foreach strap $columns {
      lassign $strap strap_net x1 x2
      if {$strap_net ne $net_name || $x2 < $x - $half_pad || $x1 > $x + $half_pad} { continue }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 $x1 $y1 $x2 $y2
      $pin setPlacementStatus FIRM
      puts $fh [join [list bump_${row}_$column $net_name [dbu_um $x] [dbu_um $y] M9 \
                        [dbu_um $x1] [dbu_um $y1] [dbu_um $x2] [dbu_um $y2]] \t]
      incr feeds
    }
    if {$feeds == 0} { error "bump_${row}_$column has no M9 strap of $net_name beneath it" }
    incr column
    incr bump_count
  }
  incr row
}
close $fh
puts "bumps: $bump_count in $row rows of [llength $pairs]"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
report_stage 2_pdn
