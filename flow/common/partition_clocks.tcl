# ===========================================================================
# partition_clocks.tcl : partition clock branches from one shared point
# ===========================================================================
#
# Each partition's registers see its clock pin's arrival plus the
# partition's own insertion delay. Port budgets count from the mean arrival
# over every register of the engine, so each partition's registers must come
# at the mean of the top's own. The tree builder hangs the partition pins on
# its register branches and balances them only coarsely, so after the tree
# they are taken off it and hung on branches of their own from the tree's
# root net: for each pin a driver in the channel and a repeater where the
# channel meets the pin's strip, placed as mirror images of each other about
# the centre of the four pins. The drivers' size sets the branches' common
# delay, each repeater's size trims its own pin.

# Partitions: block instances with a pin of the partition clock's name
proc partition_insts {pin_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm $pin_name] ne "NULL"} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# The partition's mean insertion delay at an edge rate on its pin, from the
# views' latency table (clock, edge, mean), interpolated
proc partition_insertion {table clock slew} {
  set points {}
  foreach row $table {
    lassign $row name edge mean
    if {$name eq $clock} { lappend points [list $edge $mean] }
  }
  if {[llength $points] < 2} { error "clock: no insertion delay of $clock in the latency table" }
  set points [lsort -real -index 0 $points]
  set segment 0
  while {$segment < [llength $points] - 2 && $slew > [lindex $points [expr {$segment + 1}] 0]} {
    incr segment
  }
  lassign [lindex $points $segment] s0 m0
  lassign [lindex $points [expr {$segment + 1}]] s1 m1
  return [expr {$m0 + ($m1 - $m0) * ($slew - $s0) / double($s1 - $s0)}]
}

proc read_latency_table {file} {
  if {![file isfile $file]} { error "clock: no latency table $file" }
  set table {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} { continue }
    if {[llength $line] != 3} { error "clock: unreadable line in $file: $line" }
    lappend table $line
  }
  close $channel
  return $table
}

# Rising-edge arrival at a pin in one scene, midway between early and late,
# and the pin's slew
proc rise_arrival {pin_name clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin_name }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $text -> early late]} {
    error "clock: no rising arrival of $clock at $pin_name in scene $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_slew {pin_name} {
  return [get_property [get_pins $pin_name] slew_max_rise]
}

proc clock_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "clock: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc cell_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
    if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
  }
  error "clock: [$inst getName] has no $direction pin"
}

proc clock_net {name rule} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
  return $net
}

# The net that the clock port's first buffer drives
proc clock_root_net {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL"} { error "clock: no port $port_name" }
  set loads [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} { error "clock: $port_name feeds [llength $loads] pins, one root buffer wanted" }
  return [[cell_pin [[lindex $loads 0] getInst] output] getNet]
}

# A pin off its net; a driver left without loads goes too, with its net.
# Returns the place that such a driver leaves free, or nothing.
proc detach_from_tree {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL"} { return {} }
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] } else { incr loads }
  }
  if {$loads == 0 && $driver ne ""} {
    puts "clock: [$driver getName] drove only [[$iterm getInst] getName], removed"
    set place [$driver getLocation]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    return $place
  }
  return {}
}

# The free site nearest a point for a cell, on a row within reach; the cell
# is set there, in the row's orientation, and locked, so that later
# legalisation leaves it and moves other cells round it.
proc place_locked {inst x y reach} {
  set block [ord::get_db_block]
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set reach [expr {round($reach)}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set blocked {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} { continue }
    set box [$other getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach ||
        [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} { continue }
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ry [$box yMin]
    if {abs($ry - $y) > $reach || [$box yMax] - $ry < $height} { continue }
    set site [[$row getSite] getWidth]
    set first [expr {max([$box xMin], $x - $reach)}]
    set first [expr {[$box xMin] + (($first - [$box xMin] + $site - 1) / $site) * $site}]
    set last [expr {min([$box xMax] - $width, $x + $reach)}]
    for {set cx $first} {$cx <= $last} {incr cx $site} {
      set distance [expr {abs($cx - $x) + abs($ry - $y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} { continue }
      set free 1
      foreach other $blocked {
        lassign $other x0 y0 x1 y1
        if {$cx < $x1 && $cx + $width > $x0 && $ry < $y1 && $ry + $height > $y0} { set free 0; break }
      }
      if {$free} { set best [list $distance $cx $ry [$row getOrient]] }
    }
  }
  if {$best eq ""} { error "clock: no free site for [$inst getName] within reach" }
  lassign $best distance cx ry orient
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $cx $ry
  $inst setPlacementStatus LOCKED
  return $distance
}

# Error of each partition: mean arrival at its registers less the top's, in
# routed terms. Estimates before routing read clock wires slow, so both
# arrivals are scaled by the ratio of routed to estimated arrival.
proc branch_errors {parts pin_name clock scene table ratio top_mean {aim 0.0}} {
  if {$top_mean eq "auto"} { set top_mean [mean_clock_arrival $clock $scene] }
  set errors {}
  foreach inst $parts {
    set pin [$inst getName]/$pin_name
    set arrival [rise_arrival $pin $clock $scene]
    set slew [pin_slew $pin]
    set inside [partition_insertion $table $clock [expr {$ratio * $slew}]]
    lappend errors [expr {$ratio * ($arrival - $top_mean) + $inside - $aim}]
  }
  return $errors
}

# Threshold voltage flavours of a cell, which share its layout
proc flavours {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem]} { return [list $master_name] }
  set found {}
  foreach vt {SL L R} {
    if {[[ord::get_db] findMaster $stem$vt] ne "NULL"} { lappend found $stem$vt }
  }
  return $found
}

proc mean_of {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# Swaps the cells' master (all of them alike) to each candidate and keeps
# the one whose figure, from the script given, lies nearest zero
proc choose_master {insts candidates figure} {
  set best ""
  set best_value ""
  foreach name $candidates {
    foreach inst $insts { $inst swapMaster [[ord::get_db] findMaster $name] }
    set value [uplevel #0 $figure]
    if {$best eq "" || abs($value) < abs($best_value)} {
      set best $name
      set best_value $value
    }
  }
  foreach inst $insts { $inst swapMaster [[ord::get_db] findMaster $best] }
  return [list $best $best_value]
}

# Builds the branches after the tree; returns the new cells
proc build_partition_branches {pin_name clock scene table ratio cells estimate} {
  set block [ord::get_db_block]
  set parts [partition_insts $pin_name]
  if {[llength $parts] == 0} { error "clock: no partition with a pin $pin_name" }
  set root [clock_root_net $clock]
  set rule [$root getNonDefaultRule]
  dict with cells {}
  set dbu [$block getDbUnitsPerMicron]

  # Pins, their sides and the centre
  set pins {}
  foreach inst $parts {
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found px py
    if {!$found} { error "clock: [$inst getName]/$pin_name has no shape" }
    set box [$inst getBBox]
    set side [expr {$px <= ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    lappend pins [list $inst $iterm $px $py $side]
  }
  set cx [mean_of [lmap entry $pins {lindex $entry 2}]]
  set cy [mean_of [lmap entry $pins {lindex $entry 3}]]

  set freed {}
  foreach entry $pins { lappend freed [detach_from_tree [lindex $entry 1]] }

  # One branch a pin from the root net, mirrored about the centre: a driver
  # in the channel, a repeater beside the pin in its strip, where the tree's
  # own leaf stood. In run x1 the repeaters stood where the channel meets the
  # strips, and legalising moved the west ones 40 um into the west strip.
  set drivers {}
  set repeaters {}
  foreach entry $pins place $freed {
    lassign $entry inst iterm px py side
    set name [$inst getName]
    set driver [clock_cell [lindex $driver_cells 0] clkbuf_part_drive_$name 0 0]
    set moved [place_locked $driver [expr {$cx + $side * $driver_offset * $dbu}] $cy [expr {$reach * $dbu}]]
    set repeater [clock_cell [lindex $repeater_cells 0] clkbuf_part_repeat_$name 0 0]
    if {$place eq ""} { set place [list [expr {$px + $side * $strip_offset * $dbu}] $py] }
    set moved [expr {$moved + [place_locked $repeater {*}$place [expr {$reach * $dbu}]]}]
    puts [format "clock: branch of %s placed %.1f um from its aim" $name [expr {$moved / double($dbu)}]]
    [cell_pin $driver input] connect $root
    set net [clock_net clknet_part_drive_$name $rule]
    [cell_pin $driver output] connect $net
    [cell_pin $repeater input] connect $net
    set net [clock_net clknet_part_repeat_$name $rule]
    [cell_pin $repeater output] connect $net
    $iterm connect $net
    lappend drivers $driver
    lappend repeaters $repeater
  }
  puts [format "clock: %d partition pins on branches from %s, mirrored about (%.1f, %.1f) um, errors against an aim of %+.1f ps" \
          [llength $pins] [$root getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $aim]
  uplevel #0 $estimate
  set top_mean [mean_clock_arrival $clock $scene]
  set ::partition_branch_args [list $parts $pin_name $clock $scene $table $ratio $top_mean $aim]
  set errors [tune_partition_branches $drivers $driver_cells $repeaters $repeater_cells]

  # Branches that cannot come early enough: the register tree waits
  set new [concat $drivers $repeaters]
  if {[mean_of $errors] > $wait_threshold} {
    lappend new [delay_register_tree $root $drivers $wait_cells $rule $estimate]
    tune_partition_branches $drivers $driver_cells $repeaters $repeater_cells
  }

  # Sizes changed widths: each cell takes the free site nearest its place
  foreach inst $new { place_locked $inst {*}[$inst getLocation] [expr {$reach * $dbu}] }
  uplevel #0 $estimate
  return $new
}

# A cell between the root net and the register tree's first level, sized so
# that the partitions' mean error comes nearest zero
proc delay_register_tree {root drivers wait_cells rule estimate} {
  set block [ord::get_db_block]
  set source ""
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} { set source [$iterm getInst]; continue }
    if {[$iterm getInst] in $drivers} { continue }
    lappend loads $iterm
  }
  lassign [$source getLocation] x y
  set wait [clock_cell [lindex $wait_cells 0] clkbuf_part_wait 0 0]
  place_locked $wait $x $y [expr {6 * [$block getDbUnitsPerMicron]}]
  [cell_pin $wait input] connect $root
  set net [clock_net clknet_part_wait $rule]
  [cell_pin $wait output] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  uplevel #0 $estimate
  tune_wait_cell $wait $wait_cells
  return $wait
}

# Every register of the top lies behind the wait cell, so a trial moves the
# top's mean as much as it moves the arrival at the tree's first level.
proc tune_wait_cell {wait wait_cells} {
  lassign $::partition_branch_args parts pin_name clock scene
  set loads [lmap iterm [[[cell_pin $wait output] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set first [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]
  set ::partition_wait_base [list $first [rise_arrival $first $clock $scene] [mean_clock_arrival $clock $scene]]
  set figure {
    lassign $::partition_wait_base ::partition_wait_pin ::partition_wait_arrival ::partition_wait_mean
    lset ::partition_branch_args 6 [expr {$::partition_wait_mean - $::partition_wait_arrival +
      [rise_arrival $::partition_wait_pin [lindex $::partition_branch_args 2] [lindex $::partition_branch_args 3]]}]
    mean_of [branch_errors {*}$::partition_branch_args]
  }
  lassign [choose_master $wait $wait_cells $figure] chosen value
  lset ::partition_branch_args 6 [mean_clock_arrival $clock $scene]
  puts [format "clock: register tree behind %s (%d loads), mean error %+.1f ps, top's registers at %.1f ps" \
          $chosen [llength $loads] $value [lindex $::partition_branch_args 6]]
  return $chosen
}

# One size for all drivers sets the branches' common delay, then each
# repeater's size trims its own pin. A swap keeps the wires, so the
# estimate that the caller made serves every trial.
proc tune_partition_branches {drivers driver_cells repeaters repeater_cells} {
  lassign $::partition_branch_args parts pin_name clock scene table ratio top_mean
  lassign [choose_master $drivers $driver_cells {mean_of [branch_errors {*}$::partition_branch_args]}] best best_value
  puts [format "clock: top's registers at %.1f ps in %s; drivers %s, mean error %+.1f ps" \
          $top_mean $scene $best $best_value]
  set index 0
  foreach repeater $repeaters inst $parts {
    set figure "lindex \[branch_errors {*}\$::partition_branch_args\] $index"
    lassign [choose_master $repeater $repeater_cells $figure] chosen value
    puts [format "clock: %s repeater %s, error %+.1f ps" [$inst getName] $chosen $value]
    incr index
  }
  set errors [branch_errors {*}$::partition_branch_args]
  puts "clock: partition errors [lmap error $errors {format %+.1f $error}] ps"
  return $errors
}
