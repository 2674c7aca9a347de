# ===========================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode, either level
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set mode      $::env(HANDOFF_MODE)
set sdc_files $::env(HANDOFF_SDCS)
set out_sdc   $::env(HANDOFF_OUT)
set pass      $::env(HANDOFF_PASS)

# Every corner together, so that the reference register is the one nearest
# the mean arrival at all of them.
set timing_corners {SS TT FF}
set clock_tree_built 1

read_kit $macro_views
read_db $build_dir/pnr/10_finish.odb
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/views/${design}_$corner.spef
}
# The second pass times the clocks as the Liberty models were written, with
# an ideal edge at each port: the constraints lose their driving cells.
if {$pass eq "ideal"} {
  set stripped {}
  foreach sdc $sdc_files {
    set in [open $sdc]
    set copy [file rootname $out_sdc].[file tail $sdc].ideal
    set out [open $copy w]
    foreach line [split [read $in] \n] {
      if {![regexp {^\s*set_driving_cell\M} $line]} { puts $out $line }
    }
    close $in
    close $out
    lappend stripped $copy
  }
  set read_files $stripped
} else {
  set read_files $sdc_files
}
foreach sdc $read_files {
  read_sdc $sdc
}

# ---------------------------------------------------------------------------
# Reference registers and clock arrivals
# ---------------------------------------------------------------------------
# The helper that the constraints source gives each clock's reference as
# '-clock NAME -reference_pin PIN', and its registers' arrivals by corner.
if {[info commands ::clock_arrival::sinks] eq ""} {
  error "the constraints' helper gives no register arrivals in this tool"
}
set clocks {}
foreach sdc $sdc_files {
  set in [open $sdc]
  foreach clock [regexp -all -inline {\[at_mean_arrival (\S+)\]} [read $in]] {
    if {![string match {\[*} $clock] && $clock ni $clocks} { lappend clocks $clock }
  }
  close $in
}

# One header line a corner: the registers' arrivals midway between early and
# late, then the reference register's early and late arrival.
proc arrival_lines {clock pin} {
  set found [::clock_arrival::sinks $clock]
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set lines {}
  foreach corner $::timing_corners {
    if {![dict exists $found $corner]} { error "no arrivals of $clock at $corner" }
    set times [dict values [dict get $found $corner]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no early and late arrival of [get_full_name $pin] at $corner"
    }
    lappend lines [format "# %-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [expr {$early - $rise}] [expr {$late - $rise}]]
  }
  return $lines
}

set reference [dict create]
set arrival_lines {}
if {$pass eq "ideal"} {
  set fh [open $out_sdc.ref]
  set reference [read $fh]
  close $fh
  dict for {clock name} $reference {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "reference register $name of $clock not found" }
    lappend arrival_lines {*}[arrival_lines $clock $pin]
  }
  # The ideal-edge lines take the place held for them in the written file.
  set fh [open $out_sdc]
  set text [read $fh]
  close $fh
  if {[string first "# @IDEAL@\n" $text] < 0} { error "$out_sdc holds no place for the ideal-edge arrivals" }
  set text [string map [list "# @IDEAL@\n" "[join $arrival_lines \n]\n"] $text]
  set fh [open $out_sdc w]
  puts -nonewline $fh $text
  close $fh
  file delete $out_sdc.ref {*}$stripped
  puts "handoff sdc: ideal-edge arrivals of $mode of $design in $out_sdc"
  exit
}

foreach clock $clocks {
  set words [at_mean_arrival $clock]
  if {[lindex $words 2] ne "-reference_pin"} {
    error "no reference register was found for $clock: $words"
  }
  set pin [lindex $words 3]
  dict set reference $clock [get_full_name $pin]
  lappend arrival_lines {*}[arrival_lines $clock $pin]
}
if {![llength $clocks]} { error "the constraints call at_mean_arrival for no clock" }

# ---------------------------------------------------------------------------
# Stand-alone file
# ---------------------------------------------------------------------------
set sources [join [lmap sdc $sdc_files { file tail $sdc }] " and "]
set fh [open $out_sdc w]
puts $fh "# [string repeat = 75]"
puts $fh "# [file tail $out_sdc] : hand-off constraints of $design, $mode mode"
puts $fh "# [string repeat = 75]"
puts $fh "#"
puts $fh "# Generated by make handoff (flow/common/handoff_sdc.tcl) from $sources."
puts $fh "# The port delays count from the mean clock arrival at the level's own"
puts $fh "# registers, partitions and macros left out. The project's constraints find"
puts $fh "# that register on the layout with the sign-off command's helper; here it is"
puts $fh "# resolved to the register whose clock arrival lies nearest the mean at SS,"
puts $fh "# TT and FF together on the routed layout, with the extracted parasitics of each"
puts $fh "# corner. Arrivals in ps after the clock's edge at its port, with 5% OCV:"
puts $fh "# min, mean and max over the registers midway between early and late, then"
puts $fh "# the reference register's early and late arrival. First with the driving"
puts $fh "# cell below at the clock port, as the engine's own timing has it:"
puts $fh "#"
puts $fh [format "# %-9s %-6s %6s %8s %8s %8s %8s %8s" clock corner regs min mean max early late]
foreach line $arrival_lines {
  puts $fh $line
}
puts $fh "#"
puts $fh "# Then from an ideal edge at the clock pin, as the Liberty models were"
puts $fh "# written. With a model, the reference register lies this far after the"
puts $fh "# clock's arrival at the engine's clock pin:"
puts $fh "#"
puts $fh [format "# %-9s %-6s %6s %8s %8s %8s %8s %8s" clock corner regs min mean max early late]
puts $fh "# @IDEAL@"
puts $fh "#"
puts $fh "# Reference registers:"
dict for {clock pin} $reference {
  puts $fh "#   $clock  $pin"
}
puts $fh ""

foreach sdc $sdc_files {
  set in [open $sdc]
  set text [read $in]
  close $in
  puts $fh "# [string repeat - 75]"
  puts $fh "# From [file tail $sdc]"
  puts $fh "# [string repeat - 75]"
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      continue
    }
    if {[regexp {\[at_mean_arrival (\S+)\]} $line -> clock]} {
      if {![dict exists $reference $clock]} {
        error "no reference register was found for $clock in $sdc"
      }
      set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $reference $clock]}\]\]"
      set line [string map [list "\[at_mean_arrival $clock\]" $words] $line]
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
      error "unresolved helper call in $sdc: $line"
    }
    puts $fh $line
  }
  puts $fh ""
}
close $fh
set fh [open $out_sdc.ref w]
puts $fh $reference
close $fh
puts "handoff sdc: $mode of $design in $out_sdc, references [dict keys $reference]"
