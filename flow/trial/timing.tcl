# ===========================================================================
# timing.tcl : one mode and corner of the pair, from the hand-off views
# ===========================================================================

set handoff  $::env(HANDOFF_DIR)
set out_dir  $::env(TRIAL_DIR)
set platform $::env(PLATFORM_DIR)
set corner   $::env(TRIAL_CORNER)
set mode     $::env(TRIAL_MODE)
set engine   sce_top
set shared   {core_rst_n fab_rst_n tap_trst_n scan_mode scan_en}

# ---------------------------------------------------------------------------
# Views of one corner
# ---------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_%C_nldm_211120.lib.gz INVBUF_%_%C_nldm_220122.lib.gz OA_%_%C_nldm_211120.lib.gz
                 SEQ_%_%C_nldm_220123.lib SIMPLE_%_%C_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list %C $corner % $vt] $group]
  }
}
read_liberty $handoff/${engine}_$corner.lib
read_db $out_dir/pair.odb

# ---------------------------------------------------------------------------
# The engine's constraints on the pair
# ---------------------------------------------------------------------------
# The hand-off SDC names the engine's ports, its internal pins and a
# reference register inside it. On the pair, a port name stands for the
# shared chip port or for both engines' own ports. Constraints on internal
# pins and cells belong to the engine's own timing, which its Liberty view
# already holds, so they are left out and counted. The reference register
# lies at the ideal-edge arrival that the file's header gives after the
# clock's arrival at the engine's clock pin, so each port delay counts from
# that pin: an input delay gains the late arrival for setup and the early
# one for hold, an output delay loses the early one for setup and the late
# one for hold.
set sdc_file $handoff/sdc/$engine.$mode.sdc
set arrival [dict create]
set fh [open $sdc_file]
set text [read $fh]
close $fh
set ideal [string range $text [string first "# Then from an ideal edge" $text] end]
foreach {line clock at_corner early late} [regexp -all -inline -line \
    {^#\s+(\w+)\s+(SS|TT|FF)\s+\d+\s+\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)$} $ideal] {
  if {$at_corner eq $corner} { dict set arrival $clock [dict create early $early late $late] }
}
if {![dict size $arrival]} { error "no clock arrival at $corner in the header of $sdc_file" }

rename get_ports   sdc_get_ports
rename get_pins    sdc_get_pins
rename get_cells   sdc_get_cells
rename get_lib_cells sdc_get_lib_cells
rename set_input_delay  sdc_set_input_delay
rename set_output_delay sdc_set_output_delay

# A pattern that matches no port of the pair stops its command.
proc get_ports {args} {
  set found {}
  foreach pattern [lindex $args end] {
    regexp {^([A-Za-z0-9_]+)} $pattern -> base
    set mapped [expr {$base in $::shared ? [list $pattern] : [list e0_$pattern e1_$pattern]}]
    foreach name $mapped {
      set ports [sdc_get_ports -quiet $name]
      if {![llength $ports]} { error "get_ports $pattern: no port $name on the pair" }
      lappend found {*}$ports
    }
  }
  return $found
}

# An engine's internal object stops the command that names it.
foreach command {get_pins get_cells get_lib_cells} {
  proc $command {args} [string map [list %C $command] {
    set ::internal 1
    error "%C [lindex $args end]: inside the engine"
  }]
}

proc shifted_delay {command sign words} {
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} { return [sdc_$command {*}$words] }
  set words [lreplace $words $index [expr {$index + 1}]]
  set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  if {![dict exists $::arrival $clock]} { error "no arrival of $clock" }
  set setup [expr {"-max" in $words}]
  if {$setup == ("-min" in $words)} { error "$command $words: give -max or -min" }
  set side [expr {($sign > 0) == $setup ? "late" : "early"}]
  set shift [dict get $::arrival $clock $side]

  # The delay is the one bare number among the words.
  set values {}
  foreach at [lsearch -all -regexp $words {^-?[0-9.]+$}] {
    if {[lindex $words [expr {$at - 1}]] ne "-clock"} { lappend values $at }
  }
  if {[llength $values] != 1} { error "$command $words: no single delay" }
  set at [lindex $values 0]
  set words [lreplace $words $at $at [expr {[lindex $words $at] + $sign * $shift}]]

  # Each engine's ports count from its own clock pin.
  set ports [lindex $words end]
  foreach copy {0 1} {
    set own [lmap port $ports { expr {[string match e${copy}_* [get_full_name $port]] ? $port : [continue]} }]
    if {![llength $own]} { continue }
    sdc_$command {*}[lrange $words 0 end-1] -reference_pin [sdc_get_pins u_engine$copy/$clock] $own
  }
  incr ::resolved
}
proc set_input_delay {args} { shifted_delay set_input_delay 1 $args }
proc set_output_delay {args} { shifted_delay set_output_delay -1 $args }

set applied  0
set resolved 0
set internal_commands 0
set internal_vars {}
set left_out {}
set failed {}
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} { continue }
  if {[string trim $command] eq "" || [string match "#*" [string trim $command]]} { set command ""; continue }
  # The reference register itself is dropped from its list and resolved by the delay.
  set command [regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $command {-reference_pin {}}]
  set internal 0
  if {[catch {uplevel #0 $command} message]} {
    # A variable that a left-out command would have set is left out with it.
    if {[regexp {can't read "([^"]+)": no such variable} $message -> name] && $name in $internal_vars} {
      set internal 1
    }
    if {$internal} {
      incr internal_commands
      lappend left_out [lindex [split [string trim $command] \n] 0]
      if {[regexp {^\s*set\s+(\S+)\s} $command -> name]} { lappend internal_vars $name }
    } else {
      lappend failed "[string trim $command]: $message"
    }
  } else {
    incr applied
  }
  set command ""
}

# Clocks are propagated, as in the engine's own sign-off; the chip's wires
# to the engine's pins are its own and lie inside the port budgets. The
# engine's Liberty arcs already hold its own derates, so the pair's global
# derates are taken off them.
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0 -cell_delay [sdc_get_lib_cells */$engine]
set_timing_derate -late  1.0 -cell_delay [sdc_get_lib_cells */$engine]

puts "trial sdc $mode $corner: $applied commands applied, $internal_commands on engine internals left out, $resolved port delays resolved, [llength $failed] failed"
foreach entry $failed { puts "trial sdc failed: $entry" }

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set report $out_dir/timing_${mode}_$corner.txt
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set fh [open $report w]
puts $fh "# Integration trial, $mode mode at $corner: two engines from their hand-off views"
puts $fh [format "setup_slack_ps %.1f" [sta::time_sta_ui $setup]]
puts $fh [format "hold_slack_ps %.1f" [sta::time_sta_ui $hold]]
puts $fh "commands_applied $applied"
puts $fh "commands_internal $internal_commands"
puts $fh "delays_resolved $resolved"
puts $fh "commands_failed [llength $failed]"
foreach line $left_out {
  puts $fh "left out: $line"
}
close $fh
report_checks -path_delay max -digits 1 -format full_clock_expanded >> $report
report_checks -path_delay min -digits 1 -format full_clock_expanded >> $report
catch {check_setup -verbose >> $report}
puts [format "trial timing %s %s setup %.1f ps hold %.1f ps" $mode $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
if {[llength $failed]} { error "[llength $failed] constraints of the hand-off failed on the pair" }
if {$setup < 0 || $hold < 0} { error "the pair misses timing in $mode mode at $corner" }
