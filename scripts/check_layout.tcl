# ===========================================================================
# check_layout.tcl : cell mix, monitor corners, scan crossings, outline
# ===========================================================================
#
# Run in OpenROAD with the variables of check_floorplan.tcl, and at the top
# CHECK_PART_CHAINS. CHECK_ITEMS picks among cells, corners, scan, outline
# and start, which reads the floorplan DEF. Exits 1 on any miss, and 2 if
# the check could not run.

proc fail_run {message} {
  puts "CHECK ERROR: $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail_run "$name is not set" }
  return $::env($name)
}

set items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : {cells corners scan outline}}]
foreach item $items {
  if {$item ni {cells corners scan outline start}} { fail_run "unknown item $item" }
}

if {[catch {
  source $::env(FLOW_DIR)/common/platform.tcl
  source $::env(FLOW_DIR)/common/scan_swap.tcl
  source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
  foreach lef [setting CHECK_LEFS] { read_lef $lef }
  set def [setting CHECK_DEF]
  if {![file isfile $def]} { error "no DEF at $def" }
  read_def $def
} message]} {
  fail_run $message
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} { fail_run "$def holds [$block getName], not $level" }

set misses 0
proc verdict {item ok detail} {
  puts [format "%-4s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr ::misses }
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
proc first {names} {
  set names [lsort -unique $names]
  return [expr {[llength $names] ? " ([join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? ", ..." : ""}])" : ""}]
}

# Physical-only masters have no signal pin: taps, fill and decap.
proc is_logic {master} {
  if {[$master isBlock]} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { return 1 }
  }
  return 0
}

lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2

# ---------------------------------------------------------------------------
# Cell mix
# ---------------------------------------------------------------------------
set slvt_limit 0.32

if {"cells" in $items} {
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} { continue }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  if {$logic == 0} { fail_run "no standard cells in $def" }
  set share [expr {double($slvt) / $logic}]
  verdict "SLVT share" [expr {$share <= $slvt_limit}] \
    [format "%d of %d cells, %.1f%%, at most %.0f%%" $slvt $logic [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# ---------------------------------------------------------------------------
# Monitor corners
# ---------------------------------------------------------------------------
# Every signal wire and via on M1 to M7 that overlaps a box
proc wires_in {box} {
  set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
  set found {}
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set walker [odb::dbWirePathItr]
      $walker begin $wire
      while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $piece]} {
          set shape [$piece cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getBlockVia] }
            set low [[$via getBottomLayer] getRoutingLevel]
          } else {
            set low [[$shape getTechLayer] getRoutingLevel]
          }
          if {$low >= 1 && $low <= $top_level && [overlaps [box_um $shape] $box]} {
            lappend found [$net getName]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [expr {[$shape isVia] ? "NULL" : [$shape getTechLayer]}]
        set low [expr {$layer eq "NULL" ? 1 : [$layer getRoutingLevel]}]
        if {$low >= 1 && $low <= $top_level && [overlaps [box_um $shape] $box]} {
          lappend found [$net getName]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc check_corner {name box} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    if {[overlaps [box_um [$inst getBBox]] $box]} { lappend cells [$inst getName] }
  }
  verdict "$name cells" [expr {[llength $cells] == 0}] \
    "[llength $cells] cells in [format {%.2f %.2f %.2f %.2f} {*}$box][first $cells]"

  set nets [wires_in $box]
  verdict "$name wires" [expr {[llength $nets] == 0}] "[llength $nets] signal nets routed over it on M1 to M7[first $nets]"
}

if {"corners" in $items} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
  }
  puts "note  $routed nets carry routed wires"

  if {$level eq "sce_part"} {
    check_corner "corner" [list $die_x1 [expr {$die_y2 - $corner_size}] [expr {$die_x1 + $corner_size}] $die_y2]
  } else {
    # The master's corner is at its north-west, so each orientation moves it.
    foreach {name orient column row} $partitions {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { verdict "$name corner" 0 "no instance $name"; continue }
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      set x [expr {[$inst getOrient] in {MY R180} ? $x2 - $corner_size : $x1}]
      set y [expr {[$inst getOrient] in {MX R180} ? $y1 : $y2 - $corner_size}]
      check_corner "$name corner" [list $x $y [expr {$x + $corner_size}] [expr {$y + $corner_size}]]
    }
  }
}

# ---------------------------------------------------------------------------
# Scan crossings
# ---------------------------------------------------------------------------
# Chain file: {index {flops N cells {{kind count clock name} ...}}}
proc read_chain_file {file} {
  if {![file isfile $file]} { fail_run "no chain file at $file" }
  set chains {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain\s+(\d+)\s+\S+\s+\S+\s+flops\s+(\d+)} $line -> index flops]} {
      set current $index
      dict set chains $index [dict create flops $flops cells {}]
    } elseif {[regexp {^\s+\d+\s+(flop|lockup|block)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> kind count clock name]} {
      if {![info exists current]} { fail_run "$file: cell before the first chain" }
      dict with chains $current { lappend cells [list $kind $count $clock $name] }
    } elseif {[string trim $line] ne "" && ![string match #* $line]} {
      fail_run "$file: unread line '$line'"
    }
  }
  close $channel
  if {[dict size $chains] == 0} { fail_run "$file holds no chain" }
  return $chains
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it; anything else ends the walk at its own pin.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "open" }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "undriven [$net getName]" }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "loop"
}

# Clock source of a chain cell from the layout
proc cell_clock {kind name} {
  if {$kind eq "block"} {
    set inst [$::block findInst [lindex [split $name :] 0]]
    set pin core_clk
  } else {
    set inst [$::block findInst $name]
    set pin CLK
  }
  if {$inst eq "NULL"} { return "missing" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "no $pin" }
  return [clock_source $iterm]
}

if {"scan" in $items} {
  set chains [read_chain_file [setting CHECK_CHAINS]]
  set part_chains {}
  if {$level eq "sce_top"} { set part_chains [read_chain_file [setting CHECK_PART_CHAINS]] }

  set counts {}
  set columns {}
  set unknown {}
  set missing {}
  set latches {}
  set ends {}
  set crossings 0
  set clock_crossings 0

  dict for {index chain} $chains {
    set cells [dict get $chain cells]

    # Counts against the header and the partition's own chain file
    set listed [llength [lsearch -all -index 0 $cells flop]]
    if {$listed != [dict get $chain flops]} {
      lappend counts "chain $index lists $listed flops, header [dict get $chain flops]"
    }
    foreach cell [lsearch -all -inline -index 0 $cells block] {
      lassign $cell kind count clock name
      lassign [split $name :] part part_index
      if {![dict exists $part_chains $part_index]} {
        lappend counts "$name: no chain $part_index in the partition"
      } elseif {$count != [dict get $part_chains $part_index flops]} {
        lappend counts "$name: $count flops, partition chain $part_index has [dict get $part_chains $part_index flops]"
      }
    }

    # Clock of every cell as the layout wires it
    set sources {}
    foreach cell $cells {
      lassign $cell kind count clock name
      set source [cell_clock $kind $name]
      lappend sources $source
      if {$source in {missing open loop} || [string match "no *" $source] || [string match "undriven *" $source]} {
        lappend unknown "$name: $source"
      } elseif {$source ne $clock} {
        lappend columns "$name: file $clock, layout $source"
      }
    }

    # Each pair of neighbours that differ in clock, or where one is a
    # partition, needs a lockup latch between them on the launching clock.
    set previous -1
    for {set i 0} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells $i] kind count clock name
      if {$kind eq "lockup"} { continue }
      if {$previous >= 0} {
        lassign [lindex $cells $previous] previous_kind - - previous_name
        set launch [lindex $sources $previous]
        set capture [lindex $sources $i]
        set clock_change [expr {$launch ne $capture}]
        if {$clock_change || $kind eq "block" || $previous_kind eq "block"} {
          incr crossings
          incr clock_crossings $clock_change
          set between [lrange $cells [expr {$previous + 1}] [expr {$i - 1}]]
          if {[llength $between] != 1} {
            lappend missing "chain $index, $previous_name to $name: [llength $between] lockup latches"
          } else {
            set latch_name [lindex $between 0 3]
            set latch [$block findInst $latch_name]
            set latch_clock [lindex $sources [expr {$i - 1}]]
            if {$latch eq "NULL"} {
              lappend latches "$latch_name missing"
            } elseif {[[$latch getMaster] getName] ne $lockup_master} {
              lappend latches "$latch_name is [[$latch getMaster] getName]"
            } elseif {$latch_clock ne $launch} {
              lappend latches "$latch_name on $latch_clock, launch on $launch"
            }
          }

          # A segment that a clock crossing closes must not end on the first
          # stage of a synchronizer; chain ends and partition edges are
          # judged by the floorplan check.
          if {$clock_change && $previous_kind eq "flop" && [string match $sync_stage1 $previous_name]} {
            lappend ends "chain $index: $previous_name"
          }
        }
      }
      set previous $i
    }
  }

  verdict "chain counts" [expr {[llength $counts] == 0}] "header and partition counts[first $counts]"
  verdict "chain clocks" [expr {[llength $unknown] == 0 && [llength $columns] == 0}] \
    "[llength $unknown] cells without a clock, [llength $columns] with another clock than listed[first [concat $unknown $columns]]"
  verdict "crossings" [expr {[llength $missing] == 0}] \
    "$crossings crossings, $clock_crossings of clock domain, [llength $missing] without one lockup latch[first $missing]"
  verdict "lockup latches" [expr {[llength $latches] == 0}] "$lockup_master on the launching clock[first $latches]"
  verdict "crossing ends" [expr {[llength $ends] == 0}] "[llength $ends] segments end on $sync_stage1 at a clock crossing[first $ends]"
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set aspect_tolerance 0.03
set start_tolerance  0.01

if {"outline" in $items && $level eq "sce_part"} {
  set width  [expr {$die_x2 - $die_x1}]
  set height [expr {$die_y2 - $die_y1}]
  set error  [expr {($height / $width) / $aspect_ratio - 1}]
  verdict "aspect" [expr {abs($error) <= $aspect_tolerance}] \
    [format "%.3f x %.3f um, %.4f:1, %+.1f%% from %.1f:1" $width $height [expr {$height / $width}] [expr {100 * $error}] $aspect_ratio]
}

# Utilization as the floorplan sets it: cells at the area of their scan
# twins, with macros, over the core inside the margin.
if {"start" in $items && $level eq "sce_part"} {
  set core [expr {($die_x2 - $die_x1 - 2 * $core_margin) * ($die_y2 - $die_y1 - 2 * $core_margin)}]
  set cells [std_cell_area $scan_twins]
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set start [expr {($cells + $macros) / $core}]
  verdict "start utilization" [expr {abs($start - $target_util) <= $start_tolerance}] \
    [format "%.1f%% (%.0f um2 cells, %.0f um2 macros, %.0f um2 core), %.0f%% wanted" \
       [expr {100 * $start}] $cells $macros $core [expr {100 * $target_util}]]
}

puts [expr {$misses ? "CHECK FAILED: $misses misses" : "CHECK PASSED"}]
exit [expr {$misses ? 1 : 0}]
