# ===========================================================================
# place.tcl : two engines on one outline, from the hand-off views
# ===========================================================================

set handoff  $::env(HANDOFF_DIR)
set out_dir  $::env(TRIAL_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

set engine       sce_top
set bump_pitch   50.0
set margin       50.0
set min_gap      20.0
set tolerance    0.001

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $handoff/$engine.lef
read_liberty $handoff/${engine}_SS.lib

# ---------------------------------------------------------------------------
# Netlist of the pair
# ---------------------------------------------------------------------------
# Resets and the test mode pins are shared. Every other port of an engine,
# its clocks too, gets a chip port of its own, named after the engine, as the
# chip's clock tree reaches each engine by a branch of its own.
set shared {core_rst_n fab_rst_n tap_trst_n scan_mode scan_en}

set ports [dict create]
set fh [open $handoff/pins.txt]
foreach line [split [read $fh] \n] {
  if {[string match #* $line] || [string match edge* $line] || ![llength $line]} { continue }
  lassign $line edge order pin interface direction
  if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $pin -> base bit]} { error "unread pin $pin" }
  if {![dict exists $ports $base]} { dict set ports $base [list $direction -1] }
  if {$bit ne ""} {
    lassign [dict get $ports $base] direction width
    dict set ports $base [list $direction [expr {max($width, $bit + 1)}]]
  }
}
close $fh

proc declaration {direction width name} {
  set range [expr {$width < 0 ? "" : "\[[expr {$width - 1}]:0\] "}]
  return "  $direction $range$name;"
}

set names {}
set declarations {}
set connections {0 {} 1 {}}
dict for {base spec} $ports {
  lassign $spec direction width
  if {$base in $shared} {
    lappend names $base
    lappend declarations [declaration $direction $width $base]
    foreach copy {0 1} { dict lappend connections $copy "    .$base\($base\)" }
    continue
  }
  foreach copy {0 1} {
    lappend names e${copy}_$base
    lappend declarations [declaration $direction $width e${copy}_$base]
    dict lappend connections $copy "    .$base\(e${copy}_$base\)"
  }
}

set fh [open $out_dir/pair.v w]
puts $fh "// Two engines as the chip places them, written by the integration trial"
puts $fh "module engine_pair ([join $names {, }]);"
puts $fh [join $declarations \n]
foreach copy {0 1} {
  puts $fh "  $engine u_engine$copy ("
  puts $fh "[join [dict get $connections $copy] ,\n]);"
}
puts $fh "endmodule"
close $fh
puts "trial: [dict size $ports] engine ports, [llength $names] chip ports"

read_verilog $out_dir/pair.v
link_design engine_pair
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Placement on tracks and on the bump grid
# ---------------------------------------------------------------------------
# Engine 0 stands upright (N) at the west, engine 1 mirrored (FN) at the east,
# so their output edges face each other. An origin puts the pins on the
# chip's tracks when its offset from the tracks equals the engine's own: N
# at a multiple of the M5 and M6 pitches, FN at the M5 offset mirrored
# through the engine's width. Of those origins, engine 1 takes the one whose
# bumps come nearest the bump grid that engine 0 sets, with VDD on VDD.
set master  [[ord::get_db] findMaster $engine]
set width   [expr {[$master getWidth] / double($dbu)}]
set height  [expr {[$master getHeight] / double($dbu)}]
set x_pitch 0.048
set x_offset 0.012
set y_pitch 0.064

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

set bumps {}
set fh [open $handoff/bumps.tsv]
foreach line [split [read $fh] \n] {
  if {[string match #* $line] || [string match bump\t* $line] || ![llength $line]} { continue }
  lassign [split $line \t] name net x y
  if {[dict exists $bumps $name] && [dict get $bumps $name] ne [list $net $x $y]} {
    error "bump $name has feed shapes of two nets or centres"
  }
  dict set bumps $name [list $net $x $y]
}
close $fh
if {![dict size $bumps]} { error "no bump in $handoff/bumps.tsv" }

# Bump centres of an engine at an origin, in chip coordinates
proc placed_bumps {origin_x origin_y orient} {
  set placed {}
  dict for {name spec} $::bumps {
    lassign $spec net x y
    if {$orient eq "FN"} { set x [expr {$::width - $x}] }
    lappend placed [list $net [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
  }
  return $placed
}

proc grid_offset {value {origin ""}} {
  if {$origin eq ""} { set origin $::grid_x }
  set off [expr {fmod($value - $origin, $::bump_pitch)}]
  if {$off < 0} { set off [expr {$off + $::bump_pitch}] }
  return [expr {min($off, $::bump_pitch - $off)}]
}

# Net of the chip's bump at a centre: VDD where the row and column sum is even
proc grid_net {x y} {
  set column [expr {round(($x - $::grid_x) / $::bump_pitch)}]
  set row    [expr {round(($y - $::grid_y) / $::bump_pitch)}]
  return [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
}

set x0 [snap_up $margin 0.192]
set y0 [snap_up $margin $y_pitch]
lassign [lindex [dict values $bumps] 0] first_net first_x first_y
set grid_x [expr {fmod($x0 + $first_x, $bump_pitch)}]
set grid_y [expr {fmod($y0 + $first_y, $bump_pitch)}]

set best {}
set start [snap_up [expr {$x0 + $width + $min_gap}] $x_pitch]
set step_mirror [expr {fmod($x_offset * 2 - fmod($width, $x_pitch) + 2 * $x_pitch, $x_pitch)}]
for {set x1 [expr {$start + $step_mirror}]} {$x1 < $start + 8 * $bump_pitch} {set x1 [expr {$x1 + $x_pitch}]} {
  set worst 0.0
  set nets_match 1
  foreach bump [placed_bumps $x1 $y0 FN] {
    lassign $bump net x y
    set worst [expr {max($worst, [grid_offset $x])}]
    if {[grid_net $x $y] ne $net} { set nets_match 0; break }
  }
  if {$nets_match && ($best eq "" || $worst < [lindex $best 1] - 1e-9)} { set best [list $x1 $worst] }
}
if {$best eq ""} { error "no origin of the mirrored engine puts VDD on VDD" }
lassign $best x1 mirror_offset

set die_x [snap_up [expr {$x1 + $width + $margin}] $x_pitch]
set die_y [snap_up [expr {$y0 + $height + $margin}] $y_pitch]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y]
source $platform/openRoad/make_tracks.tcl

place_macro -macro_name u_engine0 -location [list $x0 $y0] -orientation R0 -exact
place_macro -macro_name u_engine1 -location [list $x1 $y0] -orientation MY -exact
foreach name {u_engine0 u_engine1} {
  [$block findInst $name] setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set failures 0
proc verdict {name ok detail} {
  puts [format "trial %-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# Signal pins on the chip's tracks of their layer
proc on_track {value offset pitch} {
  set steps [expr {($value - $offset) / $pitch}]
  return [expr {abs($steps - round($steps)) * $pitch < 0.0005}]
}

set track_spec {M5 {x 0.012 0.048} M6 {y 0.016 0.064}}
foreach name {u_engine0 u_engine1} {
  set inst [$block findInst $name]
  set origin_x [[$inst getBBox] xMin]
  set origin_y [[$inst getBBox] yMin]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set checked 0
  set off {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $track_spec $layer]} { lappend off "[$mterm getName]:$layer"; continue }
        lassign [dict get $track_spec $layer] axis offset pitch
        if {$axis eq "x"} {
          set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
          if {$mirrored} { set centre [expr {[$master getWidth] - $centre}] }
          set centre [expr {$origin_x + $centre}]
        } else {
          set centre [expr {$origin_y + ([$shape yMin] + [$shape yMax]) / 2.0}]
        }
        if {![on_track [expr {$centre / $dbu}] $offset $pitch]} { lappend off [$mterm getName] }
        incr checked
      }
    }
  }
  verdict "$name tracks" [expr {[llength $off] == 0 && $checked > 0}] \
    "$checked pin shapes of [$inst getOrient] on M5 and M6 tracks, [llength $off] off [lrange $off 0 3]"
}

# Bumps of both engines on one grid, VDD on VDD
foreach {name origin_x orient} [list u_engine0 $x0 N u_engine1 $x1 FN] {
  set worst 0.0
  set wrong 0
  foreach bump [placed_bumps $origin_x $y0 $orient] {
    lassign $bump net x y
    set worst [expr {max($worst, [grid_offset $x], [grid_offset $y $grid_y])}]
    if {[grid_net $x $y] ne $net} { incr wrong }
  }
  verdict "$name bumps" [expr {$wrong == 0 && $worst <= 0.02}] \
    [format "%d bumps, %d on the wrong net, largest offset from the grid %.3f um" [dict size $bumps] $wrong $worst]
}

set box0 [[$block findInst u_engine0] getBBox]
set box1 [[$block findInst u_engine1] getBBox]
verdict "outlines" [expr {[$box0 xMax] <= [$box1 xMin]}] \
  [format "gap %.3f um between the engines" [expr {([$box1 xMin] - [$box0 xMax]) / double($dbu)}]]

# Monitor corners of both engines in chip coordinates
set fh [open $handoff/monitor_corners.txt]
set corners {}
foreach line [split [read $fh] \n] {
  if {[string match #* $line] || [string match corner* $line] || ![llength $line]} { continue }
  lappend corners [lrange $line 0 4]
}
close $fh
verdict "monitor corners" [expr {[llength $corners] == 4}] "[llength $corners] corners in the hand-off"
foreach {name origin_x orient} [list u_engine0 $x0 N u_engine1 $x1 FN] {
  foreach corner $corners {
    lassign $corner label x1c y1c x2c y2c
    if {$orient eq "FN"} { lassign [list [expr {$width - $x2c}] [expr {$width - $x1c}]] x1c x2c }
    puts [format "trial corner %s %-8s %8.3f %8.3f %8.3f %8.3f" $name $label \
            [expr {$origin_x + $x1c}] [expr {$y0 + $y1c}] [expr {$origin_x + $x2c}] [expr {$y0 + $y2c}]]
  }
}

# ---------------------------------------------------------------------------
# Chip ports
# ---------------------------------------------------------------------------
place_pins -hor_layers M6 -ver_layers M5 -min_distance 0.128 -min_distance_in_tracks

puts [format "trial outline %.3f x %.3f um, engine 0 N at %.3f %.3f, engine 1 FN at %.3f %.3f" \
        $die_x $die_y $x0 $y0 $x1 $y0]
puts [format "trial bump grid at %.3f %.3f, mirrored engine %.3f um off it" $grid_x $grid_y $mirror_offset]
write_db  $out_dir/pair.odb
write_def $out_dir/pair.def
if {$failures} { error "$failures trial checks failed" }
