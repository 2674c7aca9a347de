# ===========================================================================
# flow_gate.tcl : placement reports of each level against the flow's bars
# ===========================================================================
#
# tclsh scripts/flow_gate.tcl BUILD PENDING LEVEL...
#
# Reads BUILD/LEVEL/reports/6_detail_place.gate and the stage's log. A miss
# whose key (flow-LEVEL-ITEM) stands in PENDING is reported as open. Exits 1
# on any other miss, on a pending row that covers nothing, and when a report
# cannot be read.

if {[llength $argv] < 3} {
  puts stderr "usage: tclsh scripts/flow_gate.tcl BUILD PENDING LEVEL..."
  exit 2
}
set levels [lassign $argv build pending_file]
set stage 6_detail_place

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
foreach level $levels {
  set report $build/$level/reports/$stage.gate
  set log    $build/$level/logs/$stage.log
  if {![file exists $report] || ![file exists $log]} {
    verdict flow-$level-report 0 "no $report or $log"
    continue
  }
  if {[catch {
    set figures [read_figures $report]
    set wns [figure $figures setup_wns_ps]
    set tns [figure $figures setup_tns_ps]
    set unconstrained [figure $figures unconstrained_endpoints]
    set macros [figure $figures illegal_macros]
    set supplies [figure $figures unconnected_supply_pins]
    if {![string is double -strict $wns] || ![string is double -strict $tns]} {
      error "setup slack '$wns' is not a number"
    }
  } message]} {
    verdict flow-$level-report 0 "$report: $message"
    continue
  }

  set fh [open $log]
  set unmatched {}
  foreach line [split [read $fh] \n] {
    foreach pattern $unmatched_patterns {
      if {[regexp $pattern $line]} {
        lappend unmatched [string range $line 0 119]
        break
      }
    }
  }
  close $fh

  verdict flow-$level-setup [expr {$wns >= 0.0}] "WNS $wns ps, TNS $tns ps at SS"
  verdict flow-$level-unconstrained [expr {$unconstrained == 0}] \
    "$unconstrained unconstrained endpoints (reports/$stage.unconstrained.txt)"
  verdict flow-$level-unmatched [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] constraints that match nothing[expr {[llength $unmatched] ? ": [lindex $unmatched 0]" : ""}]"
  verdict flow-$level-macros [expr {$macros == 0}] "$macros illegal macros [names $figures illegal_macros]"
  verdict flow-$level-supply [expr {$supplies == 0}] "$supplies unconnected supply pins [names $figures unconnected_supply_pins]"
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
