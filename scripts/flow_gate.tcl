# ===========================================================================
# flow_gate.tcl : placed and routed reports of each level against the flow's bars
# ===========================================================================
#
# tclsh scripts/flow_gate.tcl BUILD PENDING LEVEL[:ROUTED]...
#
# Reads BUILD/LEVEL/reports/STAGE.gate and the logs of the stages up to it,
# for the placed stage (keys flow-LEVEL-ITEM) and the routed stage that the
# last stage starts from (keys flow-LEVEL-routed-ITEM): 9_detail_route, or
# ROUTED where a level names a stage after it. A miss whose key stands in PENDING is
# reported as open. Exits 1 on any other miss, on a pending row that covers
# nothing, and when a report or log cannot be read.

if {[llength $argv] < 3} {
  puts stderr "usage: tclsh scripts/flow_gate.tcl BUILD PENDING LEVEL..."
  exit 2
}
set levels [lassign $argv build pending_file]

# Each gated stage, the prefix of its keys, and the logs that it covers.
# Routed, every figure of the report is gated, hold included.
set stages {
  6_detail_place {prefix ""        logs {6_detail_place}}
  9_detail_route {prefix "routed-" logs {6_detail_place 7_cts 8_global_route 9_detail_route}}
}

# Warnings of the timer for a constraint that names nothing or does nothing
set unmatched_patterns {
  {\[WARNING STA-\d+\] .* not found}
  {\[WARNING STA-\d+\] .* does nothing}
  {\[WARNING STA-\d+\] .* is dropped}
}

# ---------------------------------------------------------------------------
# Pending rows
# ---------------------------------------------------------------------------
set pending [dict create]
if {[file exists $pending_file]} {
  set fh [open $pending_file]
  foreach line [split [read $fh] \n] {
    if {[regexp {^\s*(flow-\S+)\s+(.*\S)} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $fh
}
set used [dict create]

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------
set failures 0
set opens 0
proc verdict {key ok detail} {
  if {$ok} {
    puts [format "PASS  %-32s %s" $key $detail]
  } elseif {[dict exists $::pending $key]} {
    dict set ::used $key 1
    puts [format "OPEN  %-32s %s (pending: %s)" $key $detail [dict get $::pending $key]]
    incr ::opens
  } else {
    puts [format "FAIL  %-32s %s" $key $detail]
    incr ::failures
  }
}

proc read_figures {file} {
  set figures [dict create]
  set fh [open $file]
  foreach line [split [read $fh] \n] {
    if {[regexp {^(\S+)\s+(\S+)\s*(.*)$} $line -> key value rest]} {
      dict set figures $key [list $value $rest]
    }
  }
  close $fh
  return $figures
}

proc figure {figures key} {
  if {![dict exists $figures $key]} { error "no $key in the report" }
  return [lindex [dict get $figures $key] 0]
}

proc names {figures key} {
  return [lindex [dict get $figures $key] 1]
}

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
proc gate_stage {build level stage prefix logs} {
  set report $build/$level/reports/$stage.gate
  set key flow-$level-$prefix
  if {![file exists $report]} {
    verdict ${key}report 0 "no $report"
    return
  }
  set routed [expr {$prefix ne ""}]
  if {[catch {
    set figures [read_figures $report]
    set wns [figure $figures setup_wns_ps]
    set tns [figure $figures setup_tns_ps]
    set unconstrained [figure $figures unconstrained_endpoints]
    set macros [figure $figures illegal_macros]
    set supplies [figure $figures unconnected_supply_pins]
    set numbers [list $wns $tns $unconstrained $macros $supplies]
    if {$routed} {
      set hold [figure $figures hold_wns_ps]
      set unrouted [figure $figures unrouted_nets]
      set violations [figure $figures router_drc_violations]
      lappend numbers $hold $unrouted $violations
    }
    foreach number $numbers {
      if {![string is double -strict $number]} { error "figure '$number' is not a number" }
    }
    if {$routed && $violations < 0} { error "the router wrote no violation report" }
  } message]} {
    verdict ${key}report 0 "$report: $message"
    return
  }

  set unmatched {}
  foreach name $logs {
    set log $build/$level/logs/$name.log
    if {![file exists $log]} {
      verdict ${key}report 0 "no $log"
      return
    }
    set fh [open $log]
    foreach line [split [read $fh] \n] {
      foreach pattern $::unmatched_patterns {
        if {[regexp $pattern $line]} {
          lappend unmatched "$name: [string range $line 0 119]"
          break
        }
      }
    }
    close $fh
  }

  verdict ${key}setup [expr {$wns >= 0.0}] "WNS $wns ps, TNS $tns ps at SS after $stage"
  if {$routed} {
    verdict ${key}hold [expr {$hold >= 0.0}] "WNS $hold ps after $stage"
  }
  verdict ${key}unconstrained [expr {$unconstrained == 0}] \
    "$unconstrained unconstrained endpoints (reports/$stage.unconstrained.txt)"
  verdict ${key}unmatched [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] constraints that match nothing in [join $logs {, }][expr {[llength $unmatched] ? ": [lindex $unmatched 0]" : ""}]"
  verdict ${key}macros [expr {$macros == 0}] "$macros illegal macros [names $figures illegal_macros]"
  verdict ${key}supply [expr {$supplies == 0}] "$supplies unconnected supply pins [names $figures unconnected_supply_pins]"
  if {$routed} {
    verdict ${key}unrouted [expr {$unrouted == 0}] "$unrouted signal nets without wires [names $figures unrouted_nets]"
    verdict ${key}drc [expr {$violations == 0}] "$violations router DRC violations (reports/$stage.drc)"
  }
}

foreach item $levels {
  lassign [split $item :] level routed
  dict for {stage how} $stages {
    set logs [dict get $how logs]
    if {$stage eq "9_detail_route" && $routed ne "" && $routed ne $stage} {
      set stage $routed
      lappend logs $routed
    }
    gate_stage $build $level $stage [dict get $how prefix] $logs
  }
}

# Pending rows of this gate must still cover a miss.
foreach key [dict keys $pending] {
  if {![dict exists $used $key]} {
    puts [format "FAIL  %-32s pending row covers nothing" $key]
    incr failures
  }
}

if {$failures} {
  puts "FLOW GATE FAIL: $failures misses, $opens pending"
  exit 1
}
puts [expr {$opens ? "FLOW GATE OPEN: $opens pending" : "FLOW GATE PASS"}]
