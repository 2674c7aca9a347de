# ===========================================================================
# scan_stitch.tcl : chain ordering and wiring by placement
# ===========================================================================

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------
# Follows a clock pin back through buffers, inverters and clock gates to the
# port or instance pin that drives it.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return [$net getName] }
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
  return ""
}

# ---------------------------------------------------------------------------
# Cells to stitch
# ---------------------------------------------------------------------------
# Returns {inst x y clock} of every scan flop outside the excluded names.
proc collect_scan_flops {exclude} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} { continue }
    if {[matches_any [$inst getName] $exclude]} { continue }
    lassign [inst_centre $inst] x y
    lappend flops [list $inst $x $y [clock_root [$inst findITerm CLK]]]
  }
  return $flops
}

# Splits flops into horizontal stripes of equal count. Each stripe runs east
# along its lower half and back west along its upper half, so that it starts
# and ends at the west side.
proc stripe_order {flops count} {
  set flops [lsort -real -index 2 $flops]
  set total [llength $flops]
  set stripes {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {($i * $total) / $count}]
    set last  [expr {(($i + 1) * $total) / $count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set lower [lsort -real -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set upper [lsort -real -decreasing -index 1 [lrange $stripe $half end]]
    lappend stripes [concat $lower $upper]
  }
  return $stripes
}

# Moves a first synchronizer stage away from the end of a chain: the last
# flop that is not one takes the end.
proc keep_stage1_off_end {chain pattern} {
  set last [expr {[llength $chain] - 1}]
  if {$last < 0 || ![string match $pattern [[lindex $chain $last 0] getName]]} {
    return $chain
  }
  for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
    if {![string match $pattern [[lindex $chain $i 0] getName]]} {
      set item [lindex $chain $i]
      set chain [lreplace $chain $i $i]
      return [linsert $chain end $item]
    }
  }
  error "scan chain holds only first synchronizer stages"
}

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_${pin}"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Net of an input port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Connects an output port, or a block's input pin, to a net, and removes the
# tie cell that drove it before if nothing else hangs on that cell.
proc drive_sink {sink net} {
  set old [$sink getNet]
  if {$old ne "NULL"} {
    $sink disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $sink connect $net
}

# Lockup latch on the launching side's clock, placed at a point in um
proc add_lockup {name master clock_iterm d_net x y} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$latch findITerm D] connect $d_net
  [$latch findITerm CLK] connect [$clock_iterm getNet]
  set dbu [$block getDbUnitsPerMicron]
  $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $latch setPlacementStatus PLACED
  return $latch
}

# Stitches one segment: net_in feeds the first cell's SI, and the returned net
# is the last cell's output. Where the clock root changes from one flop to the
# next, a lockup latch on the earlier flop's clock goes between them.
proc stitch_segment {net_in items latch_prefix latch_master record} {
  upvar $record chain
  set net $net_in
  set previous ""
  set count 0
  foreach item $items {
    lassign $item inst x y clock
    if {$previous ne "" && [lindex $previous 3] ne $clock} {
      set name ${latch_prefix}_[incr count]
      set latch [add_lockup $name $latch_master [[lindex $previous 0] findITerm CLK] $net $x $y]
      set net [output_net $latch Q]
      lappend chain [list lockup 0 [lindex $previous 3] $name]
    }
    connect_input [$inst findITerm SI] $net
    set net [output_net $inst QN]
    lappend chain [list flop 1 $clock [$inst getName]]
    set previous $item
  }
  return $net
}

# Keeps the wired lockup latches from being resized, since the chain
# definitions name their master.
proc keep_lockups {master} {
  foreach inst [find_insts_of $master] { $inst setDoNotTouch 1 }
}

# ---------------------------------------------------------------------------
# Chain definitions
# ---------------------------------------------------------------------------
# One header line a chain, then one line a cell in shift order: position,
# kind, 1 where the cell inverts the shifted bit (SDFH has QN only), clock
# and name.
proc write_chains {file design header chains} {
  file mkdir [file dirname $file]
  set fh [open $file w]
  puts $fh "# Scan chains of $design, written by the layout's scan stitching step"
  puts $fh "# $header"
  foreach chain $chains {
    lassign $chain index scan_in scan_out cells
    set flops 0
    set inversions 0
    foreach cell $cells {
      lassign $cell kind inverts
      if {$kind eq "flop"} { incr flops }
      incr inversions $inverts
    }
    puts $fh "chain $index $scan_in $scan_out flops $flops inversions $inversions"
    set position 0
    foreach cell $cells {
      puts $fh [format "  %5d %-6s %d %-10s %s" $position {*}$cell]
      incr position
    }
  }
  close $fh
}
