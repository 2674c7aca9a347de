# ===========================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ===========================================================================
#
# Run in OpenROAD. LEVEL names the level, CHECK_DEF the placed DEF,
# CHECK_LEFS its LEFs (technology first) and CHECK_CHAINS the chain file of
# the scan stitching step. Exits 1 on any miss, and 2 if the check could not
# run to its end.

proc fail_run {message} {
  puts "CHECK ERROR: $message"
  exit 2
}

if {[catch {
  source $::env(FLOW_DIR)/common/platform.tcl
  source $::env(FLOW_DIR)/common/scan_swap.tcl
  source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  read_def $::env(CHECK_DEF)
} message]} {
  fail_run $message
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set tolerance 0.01

set misses 0
proc verdict {item ok detail} {
  if {$ok} {
    puts [format "PASS  %-28s %s" $item $detail]
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    incr ::misses
  }
}

proc um {value} { return [expr {$value / double($::dbu)}] }
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}]
}
proc covers {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  return [expr {$ox1 <= $ix1 + 1e-6 && $oy1 <= $iy1 + 1e-6 && $ox2 >= $ix2 - 1e-6 && $oy2 >= $iy2 - 1e-6}]
}
proc macro_box {inst} { return [box_um [$inst getBBox]] }
proc near {a b limit} { return [expr {abs($a - $b) <= $limit}] }
proc layer_index {name} { return [[$::tech findLayer $name] getRoutingLevel] }

lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
# The core follows the rows once they are cut, so it is taken from the margin.
lassign [list [expr {$die_x1 + $core_margin}] [expr {$die_y1 + $core_margin}] \
              [expr {$die_x2 - $core_margin}] [expr {$die_y2 - $core_margin}]] core_x1 core_y1 core_x2 core_y2
set die_width  [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
set util [core_utilization]
lassign $util_limits measure low high
set value [expr {[dict get $util ${measure}_util_pct] / 100.0}]
verdict utilization [expr {$value >= $low && $value <= $high}] \
  [format "%s %.3f, limits %.2f to %.2f" $measure $value $low $high]

# ---------------------------------------------------------------------------
# Keep-out corners
# ---------------------------------------------------------------------------
proc check_corner {name box layers} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    if {[overlaps [box_um [$inst getBBox]] $box]} { lappend cells [$inst getName] }
  }
  verdict "$name cells" [expr {[llength $cells] == 0}] "[llength $cells] cells in [format {%.1f %.1f %.1f %.1f} {*}$box] [lrange $cells 0 4]"

  set open {}
  foreach layer $layers {
    set covered 0
    foreach obstruction [$::block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] eq $layer && [covers [box_um $shape] $box]} { set covered 1 }
    }
    if {!$covered} { lappend open $layer }
  }
  verdict "$name routing" [expr {[llength $open] == 0}] "blocked on $layers[expr {[llength $open] ? ", open on $open" : ""}]"
}

# ---------------------------------------------------------------------------
# Taps and rows
# ---------------------------------------------------------------------------
proc check_taps {master distance min_width} {
  set short 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $min_width - 1e-6} { incr short }
  }
  verdict "row widths" [expr {$short == 0}] "$short rows under $min_width um"

  set taps {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      dict lappend taps [format %.3f $y1] [expr {($x1 + $x2) / 2}]
    }
  }
  set far {}
  foreach inst [$::block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock] || [$cell getName] eq $master} { continue }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set best 1e9
    if {[dict exists $taps [format %.3f $y1]]} {
      foreach tap [dict get $taps [format %.3f $y1]] { set best [expr {min($best, abs($tap - $x))}] }
    }
    if {$best > $distance} { lappend far [$inst getName] }
  }
  verdict "tap distance" [expr {[llength $far] == 0}] "[llength $far] cells beyond $distance um of a tap in their row [lrange $far 0 3]"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Returns {x y edge} of a port's first pin
proc pin_site {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} { return "" }
  lassign [box_um [[lindex $bpins 0] getBBox]] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set edge inside
  if {$x1 <= $::die_x1 + 1e-6} { set edge west } elseif {$x2 >= $::die_x2 - 1e-6} { set edge east } \
  elseif {$y1 <= $::die_y1 + 1e-6} { set edge south } elseif {$y2 >= $::die_y2 - 1e-6} { set edge north }
  return [list $x $y $edge]
}

# rule: {patterns edge low high}; along the edge from low to high um
proc check_pin_rule {item patterns edge low high} {
  set bad {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {![matches_any [$bterm getName] $patterns]} { continue }
    incr count
    set site [pin_site $bterm]
    if {$site eq ""} { lappend bad "[$bterm getName] unplaced"; continue }
    lassign $site x y side
    set along [expr {$edge in {west east} ? $y : $x}]
    if {$side ne $edge || $along < $low - 1e-6 || $along > $high + 1e-6} {
      lappend bad [format "%s %s %.1f" [$bterm getName] $side $along]
    }
  }
  verdict $item [expr {$count > 0 && [llength $bad] == 0}] \
    [format "%d pins on %s %.1f to %.1f%s" $count $edge $low $high [expr {[llength $bad] ? ", off: [lrange $bad 0 3]" : ""}]]
}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
proc check_signal_layers {top_layer} {
  set limit [layer_index $top_layer]
  set high {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend high [$bterm getName] }
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    # 12 ends the decoding (7 is a technology via, which ended it too early).
    while {[set op [$decoder next]] != 12} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend high [$net getName]; break }
    }
  }
  verdict "signal layers" [expr {[llength $high] == 0}] "pins and wires up to $top_layer[expr {[llength $high] ? ", above: [lrange [lsort -unique $high] 0 3]" : ""}]"
}

proc supply_layers {} {
  set layers {}
  foreach net_name {VDD VSS} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { continue }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < 2 * $::dbu} { continue }
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  return [lsort [dict keys $layers]]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
proc read_chains {file} {
  set chains {}
  set fh [open $file]
  foreach line [split [read $fh] \n] {
    if {[regexp {^chain (\d+) (\S+) (\S+) flops (\d+)} $line -> index scan_in scan_out flops]} {
      set current $index
      dict set chains $index [dict create in $scan_in out $scan_out flops $flops cells {}]
    } elseif {[regexp {^\s+\d+\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> kind inverts clock name]} {
      dict with chains $current { lappend cells [list $kind $clock $name] }
    }
  }
  close $fh
  return $chains
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

# Walks back from a net through buffers and inverters, as repair leaves them
# on long scan connections, until the given net. True where it is reached
# with an even number of inversions.
proc reaches {current net} {
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$current eq $net} { return [expr {$inversions % 2 == 0}] }
    if {$current eq "NULL"} { return 0 }
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set current [net_of $driver A]
  }
  return 0
}

proc fed_from {inst pin net} {
  return [reaches [net_of $inst $pin] $net]
}

# Follows a chain through the netlist; returns "" or the first break
proc trace_chain {chain lockup_master} {
  set bterm [$::block findBTerm [dict get $chain in]]
  if {$bterm eq "NULL"} { return "no port [dict get $chain in]" }
  set net [$bterm getNet]
  foreach cell [dict get $chain cells] {
    lassign $cell kind clock name
    switch $kind {
      flop {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { return "no flop $name" }
        if {![fed_from $inst SI $net]} { return "$name SI not on the chain" }
        set net [net_of $inst QN]
      }
      lockup {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { return "no latch $name" }
        if {[[$inst getMaster] getName] ne $lockup_master} { return "$name is no $lockup_master" }
        if {![fed_from $inst D $net]} { return "$name D not on the chain" }
        set net [net_of $inst Q]
      }
      block {
        lassign [split $name :] part index
        set inst [$::block findInst $part]
        if {$inst eq "NULL"} { return "no partition $part" }
        if {![fed_from $inst "scan_in\[$index\]" $net]} { return "$part scan_in\[$index\] not on the chain" }
        set net [net_of $inst "scan_out\[$index\]"]
      }
    }
    if {$net eq "NULL"} { return "chain open after $name" }
  }
  set out [$::block findBTerm [dict get $chain out]]
  if {$out eq "NULL"} { return "no port [dict get $chain out]" }
  if {![reaches [$out getNet] $net]} { return "[dict get $chain out] not driven by the chain" }
  return ""
}

proc check_scan {file count exclude stage1 lockup_master} {
  if {![file exists $file]} {
    verdict "scan chains" 0 "no chain file $file"
    return
  }
  set chains [read_chains $file]
  verdict "chain count" [expr {[dict size $chains] == $count}] "[dict size $chains] chains, $count wanted"
  if {[dict size $chains] == 0} { return }

  set lengths [lmap {index chain} $chains {dict get $chain flops}]
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
  set worst [tcl::mathfunc::max {*}[lmap length $lengths {expr {abs($length - $mean) / $mean}}]]
  verdict "chain lengths" [expr {$worst <= 0.03}] \
    [format "%d to %d flops, mean %.1f, worst %.2f%% off" [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $mean [expr {100 * $worst}]]

  set breaks {}
  set missing {}
  set ends {}
  set excluded {}
  set latches 0
  set scanned {}
  dict for {index chain} $chains {
    set problem [trace_chain $chain $lockup_master]
    if {$problem ne ""} { lappend breaks "$index: $problem" }

    set previous ""
    set last_flop ""
    foreach cell [dict get $chain cells] {
      lassign $cell kind clock name
      if {$kind eq "lockup"} { incr latches; set previous lockup; continue }
      if {$kind eq "flop"} {
        dict set scanned $name 1
        set last_flop $name
        if {[matches_any $name $exclude]} { lappend excluded $name }
      }
      if {$previous ne "" && $previous ne "lockup"} {
        lassign $previous previous_kind previous_clock
        if {$previous_kind eq "block" || $kind eq "block" || $previous_clock ne $clock} {
          lappend missing "$index at $name"
        }
      }
      set previous [list $kind $clock]
      if {$kind eq "block" && $last_flop ne "" && [string match $stage1 $last_flop]} {
        lappend ends "$index before $name: $last_flop"
      }
    }
    if {$last_flop ne "" && [string match $stage1 $last_flop]} { lappend ends "$index: $last_flop" }
  }
  verdict "chain wiring" [expr {[llength $breaks] == 0}] "[dict size $chains] chains traced[expr {[llength $breaks] ? ", breaks: [lrange $breaks 0 3]" : ""}]"
  verdict "lockup latches" [expr {[llength $missing] == 0}] "$latches $lockup_master latches[expr {[llength $missing] ? ", missing: [lrange $missing 0 3]" : ""}]"
  verdict "synchronizer ends" [expr {[llength $ends] == 0}] "[llength $ends] segments end on $stage1 [lrange $ends 0 3]"
  verdict "excluded flops" [expr {[llength $excluded] == 0}] "[llength $excluded] flops of $exclude in chains"

  set unscanned {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[matches_any $name $exclude]} { continue }
    if {[string match DFF* $master] || ([string match SDF* $master] && ![dict exists $scanned $name])} {
      lappend unscanned $name
    }
  }
  verdict "unscanned flops" [expr {[llength $unscanned] == 0}] "[llength $unscanned] flops outside the chains [lrange $unscanned 0 3]"
}

# ---------------------------------------------------------------------------
# Level rules
# ---------------------------------------------------------------------------
proc max_layer {range} { return [lindex [split $range -] end] }
set tap_limit 30.0

if {$level eq "sce_part"} {
  set aspect [expr {$die_height / $die_width}]
  verdict aspect [near $aspect $aspect_ratio [expr {0.03 * $aspect_ratio}]] [format "%.3f x %.3f um, %.3f wanted %.2f" $die_width $die_height $aspect $aspect_ratio]

  set corner_box [list $die_x1 [expr {$die_y2 - $corner_size}] [expr {$die_x1 + $corner_size}] $die_y2]
  check_corner "corner" $corner_box $corner_layers
  set rows_in 0
  foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $corner_box]} { incr rows_in }
  }
  verdict "corner rows" [expr {$rows_in == 0}] "$rows_in rows in the corner"

  set kernel [find_insts_of $kernel_master]
  set images {}
  foreach inst [find_insts_of $image_master] {
    regexp {img(\d+)} [$inst getName] -> index
    lappend images [list $index $inst]
  }
  set images [lmap pair [lsort -integer -index 0 $images] {lindex $pair 1}]
  set turned {}
  foreach inst [concat $kernel $images] {
    if {[$inst getOrient] ne $macro_orient} { lappend turned "[$inst getName] [$inst getOrient]" }
  }
  verdict "macro orientation" [expr {[llength $kernel] == 1 && [llength $images] == 4 && [llength $turned] == 0}] \
    "[llength $kernel] kernel and [llength $images] image macros, $macro_orient wanted[expr {[llength $turned] ? ", turned: $turned" : ""}]"

  if {[llength $kernel] == 1 && [llength $images] == 4} {
    set edge_column [list [lindex $kernel 0] [lindex $images 0]]
    set inner_column [lrange $images 1 3]
    set column_ok 1
    foreach inst $edge_column {
      if {![near [lindex [macro_box $inst] 0] $core_x1 $tolerance]} { set column_ok 0 }
    }
    set edge_x2 [lindex [macro_box [lindex $kernel 0]] 2]
    set inner_x1 [lindex [macro_box [lindex $images 1]] 0]
    foreach inst $inner_column {
      if {![near [lindex [macro_box $inst] 0] $inner_x1 $tolerance]} { set column_ok 0 }
    }
    set gap [expr {$inner_x1 - $edge_x2}]
    set top 0.0
    foreach inst [concat $edge_column $inner_column] { set top [expr {max($top, [lindex [macro_box $inst] 3])}] }
    verdict "macro columns" [expr {$column_ok && [near $gap $column_gap 0.5] && $top <= $die_y2 - $corner_size}] \
      [format "u_krn and u_img0 at the west edge, u_img1..3 beside, gap %.3f um, top %.1f under the corner at %.1f" \
         $gap $top [expr {$die_y2 - $corner_size}]]

    set gap_box [list $edge_x2 [lindex [macro_box [lindex $kernel 0]] 1] $inner_x1 $top]
    set in_gap 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [overlaps [box_um [$inst getBBox]] $gap_box]} { incr in_gap }
    }
    verdict "column gap" [expr {$in_gap == 0}] "$in_gap cells between the columns"
  }

  check_pin_rule "pin side" {*} west $die_y1 [expr {$die_y1 + $pin_span}]
  check_taps $tap_master $tap_limit $row_min_width
  check_signal_layers [max_layer $signal_layers]
  set layers [supply_layers]
  verdict "supply layers" [expr {$layers eq {M1 M2 M5 M6}}] "grid on $layers, M1 M2 M5 M6 wanted"
  set pin_layers {}
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
    }
  }
  verdict "supply pins" [expr {[dict keys $pin_layers] eq {M6}}] "supply pins on [dict keys $pin_layers], M6 wanted"
} else {
  # The floorplan derives the strip widths and leaves them as region edges.
  if {[catch {
    set west_width [expr {[lindex [region_box_um west] 2] - $core_x1}]
    set east_width [expr {$core_x2 - [lindex [region_box_um east] 0]}]
  } message]} {
    fail_run $message
  }
  set channel_x  [snap $channel $site_width]
  set channel_y  [snap $channel [expr {2 * $row_height}]]

  set boxes {}
  set wrong {}
  foreach {name orient column row} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend wrong "$name missing"; continue }
    if {[$inst getOrient] ne $orient} { lappend wrong "$name [$inst getOrient]" }
    dict set boxes $column $row [macro_box $inst]
  }
  verdict "partition orientation" [expr {[llength $wrong] == 0}] "R0, MY, MX, R180 wanted[expr {[llength $wrong] ? ", found: $wrong" : ""}]"

  if {[llength $wrong] == 0} {
    set vertical   [expr {[lindex [dict get $boxes east north] 0] - [lindex [dict get $boxes west north] 2]}]
    set horizontal [expr {[lindex [dict get $boxes west north] 1] - [lindex [dict get $boxes west south] 3]}]
    set west_strip_width [expr {[lindex [dict get $boxes west south] 0] - $core_x1}]
    set east_strip_width [expr {$core_x2 - [lindex [dict get $boxes east south] 2]}]
    verdict "channels" [expr {[near $vertical $channel_x $tolerance] && [near $horizontal $channel_y $tolerance]}] \
      [format "vertical %.3f, horizontal %.3f um" $vertical $horizontal]
    verdict "strips" [expr {[near $west_strip_width $west_width $tolerance] && [near $east_strip_width $east_width $tolerance] &&
                            $east_width >= $east_strip_min - $tolerance}] \
      [format "west %.3f, east %.3f um" $west_strip_width $east_strip_width]

    foreach {name orient column row} $partitions {
      lassign [dict get $boxes $column $row] x1 y1 x2 y2
      set corner_x [expr {$orient in {MY R180} ? $x2 - $corner_size : $x1}]
      set corner_y [expr {$orient in {MX R180} ? $y1 : $y2 - $corner_size}]
      check_corner "$name corner" [list $corner_x $corner_y [expr {$corner_x + $corner_size}] [expr {$corner_y + $corner_size}]] $corner_layers
    }
  }

  # The partition abstract closes M1 to M6 over its whole area.
  set master [[$block findInst [lindex $partitions 0]] getMaster]
  set closed {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 &&
        [$obstruction getDX] >= [$master getWidth] && [$obstruction getDY] >= [$master getHeight]} {
      dict set closed [$layer getName] 1
    }
  }
  set closed [lsort [dict keys $closed]]
  verdict "partition layers" [expr {$closed eq {M1 M2 M3 M4 M5 M6}}] "closed over the partition: $closed"

  set turned {}
  set buffers [find_insts_of $buffer_master]
  set tables [find_insts_of $table_master]
  foreach inst [concat $buffers $tables] {
    if {[$inst getOrient] ne $macro_orient} { lappend turned "[$inst getName] [$inst getOrient]" }
  }
  set at_edge 0
  foreach inst $buffers {
    if {[near [lindex [macro_box $inst] 0] $core_x1 $tolerance]} { incr at_edge }
  }
  set west_end [expr {$core_x1 + $west_width}]
  set outside 0
  foreach inst [concat $buffers $tables] {
    if {[lindex [macro_box $inst] 2] > $west_end} { incr outside }
  }
  verdict "macro orientation" [expr {[llength $buffers] == 6 && [llength $tables] == 2 && [llength $turned] == 0}] \
    "[llength $buffers] buffer and [llength $tables] table macros, $macro_orient wanted[expr {[llength $turned] ? ", turned: $turned" : ""}]"
  verdict "west strip macros" [expr {$at_edge == 2 && $outside == 0}] "$at_edge rows start at the west edge, $outside macros beyond the strip"

  set y_middle [expr {($core_y1 + $core_y2) / 2}]
  if {[dict exists $boxes west north] && [dict exists $boxes west south]} {
    set y_middle [expr {([lindex [dict get $boxes west north] 1] + [lindex [dict get $boxes west south] 3]) / 2}]
  }
  set east_begin [expr {$core_x2 - $east_width}]
  check_pin_rule "pins det_" {det_*} west [expr {$die_height / 2}] $die_y2
  check_pin_rule "pins rep_" {rep_*} west $die_y1 [expr {$die_height / 2}]
  check_pin_rule "pins out_" {out_*} east [expr {$y_middle - $out_pin_window / 2}] [expr {$y_middle + $out_pin_window / 2}]
  check_pin_rule "pins ahb_ tap_ scan_in" {ahb_* tap_* scan_in*} south $die_x1 $west_end
  check_pin_rule "pins scan_out" {scan_out*} south $east_begin $die_x2

  foreach region {column east west} {
    set db_region [$block findRegion $region]
    if {$db_region eq "NULL"} { verdict "region $region" 0 "no region"; continue }
    set patterns [expr {[dict exists $regions $region] ? [dict get $regions $region] : "*"}]
    set box [region_box_um $region]
    set members 0
    set named 0
    set outside {}
    foreach group [$db_region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        if {[matches_any [$inst getName] $patterns]} { incr named }
        if {![covers $box [box_um [$inst getBBox]]]} { lappend outside [$inst getName] }
      }
    }
    verdict "region $region" [expr {$named > 0 && [llength $outside] == 0}] \
      [format "%d cells, %d of them %s, %d outside %s" $members $named $patterns [llength $outside] [lrange $outside 0 2]]
  }
  if {[$block findRegion west] ne "NULL" && [llength $buffers] > 0} {
    set buffers_end [tcl::mathfunc::max {*}[lmap inst $buffers {lindex [macro_box $inst] 2}]]
    set column [expr {[lindex [region_box_um west] 0] - $buffers_end}]
    verdict "logic column" [expr {$column >= $column_min - $tolerance}] \
      [format "%.3f um between the buffer macros and the west fence" $column]
  }

  check_taps $tap_master $tap_limit $row_min_width
  check_signal_layers [max_layer $signal_layers]
  set layers [supply_layers]
  verdict "supply layers" [expr {[lsearch -all -inline -regexp $layers {^M[789]$}] eq {M7 M8 M9}}] "grid on $layers, M7 M8 M9 wanted"
  set bumps 0
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} { incr bumps [llength [$bterm getBPins]] }
  }
  set wanted [expr {int($die_width / $bump_pitch) * int($die_height / $bump_pitch)}]
  verdict "bumps" [expr {$bumps >= $wanted}] "$bumps bump feed pins, at least $wanted for a $bump_pitch um pitch"
}

check_scan $::env(CHECK_CHAINS) $scan_chains $scan_exclude $sync_stage1 $lockup_master

puts [expr {$misses ? "CHECK FAILED: $misses misses" : "CHECK PASSED"}]
exit [expr {$misses ? 1 : 0}]
