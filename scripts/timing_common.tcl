# ===========================================================================
# timing_common.tcl : settings, inputs and libraries of the own timing checks
# ===========================================================================
#
# Sourced by flat_timing.tcl, crosstalk.tcl and crosstalk_windows.tcl once
# each has set ::error_tag, the word of its error lines (FLAT, XTALK).

proc fail_run {message} {
  puts "$::error_tag ERROR: $message"
  exit 2
}

# The timer ends with 1 on a Tcl error, the code of a miss, so a check runs
# its script once more under a catch, and any error exits with 2. Called
# at the top of the script with [info script]; the second reading returns.
proc run_guarded {script} {
  if {[info exists ::guarded]} { return }
  set ::guarded 1
  if {[catch {uplevel #0 [list source $script]} message]} {
    set line ?
    regexp {\(file "[^"]*" line (\d+)\)} $::errorInfo -> line
    fail_run "line $line: [lindex [split $message \n] 0]"
  }
  fail_run "the session ended without a verdict"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  fail_run "$name is not set"
}

proc require_file {path what} {
  if {![file isfile $path]} { fail_run "no $what at $path" }
  if {[file size $path] == 0} { fail_run "$what at $path is empty" }
}

# The cell libraries of one corner in all three flavours, and the memories,
# which have a typical view only that serves every corner.
proc corner_libs {platform_dir corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                   SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
    }
  }
  foreach macro {fakeram7_2048x39 fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
    lappend libs $platform_dir/lib/NLDM/$macro.lib
  }
  return $libs
}

# Design name and path divider from a SPEF header. Each file must be of the
# level that it is read for.
proc spef_header {file design} {
  set channel [open $file]
  set divider /
  set found ""
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S)} $text -> divider
    regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> found
  }
  close $channel
  if {$found ne $design} { fail_run "$file holds parasitics of '$found', not $design" }
  return $divider
}

# Drivers without parasitics: a net that no file names is left bare without
# an error, so their share is bounded. Tie cells and unused ports make up
# the few that a good set of files leaves.
proc bare_drivers {} {
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} { fail_run "no annotation report" }
  set drivers [llength [get_nets -hierarchical *]]
  if {$bare > 0.01 * $drivers} { fail_run "$bare of $drivers nets have no parasitics" }
  return [list $bare $drivers]
}

# ---------------------------------------------------------------------------
# The crosstalk checks' level: a partition, the top with the partitions'
# timing views, or the flat engine with the partitions' netlists
# ---------------------------------------------------------------------------
# The settings that both crosstalk checks share, as globals
proc xtalk_settings {} {
  global platform_dir level mode corner out_dir python partitions
  set platform_dir [setting PLATFORM_DIR]
  set level        [setting XTALK_LEVEL]
  set mode         [setting XTALK_MODE]
  set corner       [setting XTALK_CORNER]
  set out_dir      [setting XTALK_OUT]
  set python       [setting XTALK_PYTHON python3]
  set partitions   [setting XTALK_PARTITIONS {u_part0 u_part1 u_part2 u_part3}]
}

# Sets ::design, ::netlists, ::spefs (file, owner, instance), ::sdc_files
# and ::libs from the XTALK_ settings, and checks that each file is there.
proc xtalk_inputs {level partitions platform_dir corner} {
  global design netlists spefs sdc_files libs
  set design [expr {$level eq "sce_part" ? "sce_part" : "sce_top"}]
  if {$level eq "sce_part"} {
    set netlists [list [setting XTALK_PART_NETLIST]]
    set spefs    [list [setting XTALK_PART_SPEF] sce_part {}]
  } elseif {$level eq "sce_top"} {
    set netlists [list [setting XTALK_TOP_NETLIST]]
    set spefs    [list [setting XTALK_TOP_SPEF] sce_top {}]
  } else {
    set netlists [list [setting XTALK_PART_NETLIST] [setting XTALK_TOP_NETLIST]]
    set spefs    [list [setting XTALK_TOP_SPEF] sce_top {}]
    foreach name $partitions { lappend spefs [setting XTALK_PART_SPEF] sce_part $name }
  }
  foreach netlist $netlists { require_file $netlist "netlist" }
  foreach {spef owner instance} $spefs { require_file $spef "parasitics of $owner" }

  set sdc_files [setting XTALK_SDC]
  foreach sdc $sdc_files { require_file $sdc "constraints file" }

  set libs [corner_libs $platform_dir $corner]
  if {$level eq "sce_top"} { lappend libs [setting XTALK_PART_VIEW] }
  foreach lib $libs { require_file $lib "Liberty file" }
}

# Reads the libraries and netlists, links the level, and checks the units
# (ps and fF) and how each partition is linked.
proc xtalk_link {level partitions} {
  if {[catch {
    foreach lib $::libs { read_liberty $lib }
    foreach netlist $::netlists { read_verilog $netlist }
    link_design $::design
  } message]} {
    fail_run $message
  }
  with_output_to_variable units { report_units }
  if {![regexp {time 1ps} $units] || ![regexp {capacitance 1fF} $units]} { fail_run "the libraries' units are not ps and fF" }

  set linked [get_cells -quiet -filter "ref_name == sce_part" *]
  if {$level ne "sce_part"} {
    set found [lsort [lmap cell $linked {get_full_name $cell}]]
    if {$found ne [lsort $partitions]} { fail_run "partitions found: $found, wanted: $partitions" }
  }
  foreach name $partitions {
    set inside [llength [get_cells -quiet $name/*]]
    if {$level eq "flat" && $inside == 0} { fail_run "$name is linked as an empty box" }
    if {$level eq "sce_top" && $inside > 0} { fail_run "$name is linked as a netlist, not as its timing view" }
  }
}

# Reads the constraints as sign-off does. The port budgets count from the
# mean clock arrival after the tree. The sign-off SDC helper leaves the
# macros out of that mean only where it finds the layout database, which a
# timing session has not, so each time an SDC sources the helper its list of
# macros is given back, and a level's budgets count from the registers that
# sign-off counts. The flat engine keeps the helper's own list, as in flat
# timing, and cuts the shift paths at the partitions' chain inputs through
# their hierarchical pins, where the top's constraints end them on a view's
# pins (shift mode has no such cut). LEVEL_SCRIPT runs after a level's
# constraints.
proc give_macros {args} {
  if {[namespace which ::clock_arrival::macros] ne ""} {
    proc ::clock_arrival::macros {} { return {fakeram7_2048x39 fakeram7_256x32 fakeram_256x64 fakeram_256x128 sce_part} }
  }
}

proc xtalk_constraints {level sdc_files level_script} {
  set ::clock_tree_built 1
  if {$level ne "flat"} { trace add execution source leave give_macros }
  if {[catch {
    foreach sdc $sdc_files { read_sdc $sdc }
    if {$level eq "flat"} {
      if {[llength [get_pins -quiet u_part*/scan_in*]] && ![string match *shift* [join $sdc_files]]} {
        set_false_path -through [get_pins u_part*/scan_in*]
      }
      set_propagated_clock [all_clocks]
    } else {
      foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
      uplevel #0 $level_script
    }
  } message]} {
    fail_run $message
  }
}
