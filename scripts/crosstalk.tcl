# ===========================================================================
# crosstalk.tcl : crosstalk bound with coupling grounded by a factor
# ===========================================================================

set error_tag XTALK
source [file join [file dirname [info script]] timing_common.tcl]

run_guarded [info script]

xtalk_settings
set nominal      [setting XTALK_NOMINAL yes]
set path_count   [setting XTALK_PATHS 5]
set share_script [file join [file dirname [info script]] coupling_share.py]

# Setup is bounded at the slow corner, hold at the fast one.
set roles {SS {max setup XTALK_SETUP_FACTOR} FF {min hold XTALK_HOLD_FACTOR}}
if {![dict exists $roles $corner]} { fail_run "corner $corner is none of [dict keys $roles]" }
lassign [dict get $roles $corner] side check factor_name
set factor [setting $factor_name]
if {![string is double -strict $factor] || $factor < 0} { fail_run "$factor_name is $factor, not a factor" }
if {$level ni {sce_part sce_top flat}} { fail_run "XTALK_LEVEL is $level, sce_part, sce_top or flat wanted" }
require_file $share_script "coupling share script"

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
xtalk_inputs $level $partitions $platform_dir $corner

# ---------------------------------------------------------------------------
# Coupling in each SPEF
# ---------------------------------------------------------------------------
# The share script names the nets with the most coupling in each file. After
# every read the timer's wire load of such a net must equal its ground plus
# the factor times its coupling, which shows that the factor took effect.
set candidates {}
foreach spef [lsort -unique [lmap {spef owner instance} $spefs { set spef }]] {
  if {[catch {exec $python $share_script summary $spef} text]} { fail_run "coupling summary of $spef: $text" }
  set lines [split [string trim $text] \n]
  if {![regexp {^coupling (\S+) nets (\d+) capacitors (\d+) total_ff (\S+)$} [lindex $lines 0] -> found nets capacitors total]} {
    fail_run "unread coupling summary of $spef: [lindex $lines 0]"
  }
  if {$capacitors == 0} { fail_run "$spef holds no coupling capacitance" }
  foreach line [lrange $lines 1 end] {
    if {![regexp {^probe (\S+) ground_ff (\S+) coupling_ff (\S+)$} $line -> net ground coupling]} {
      fail_run "unread coupling summary of $spef: $line"
    }
    dict lappend candidates $spef [list $net $ground $coupling]
  }
  if {![dict exists $candidates $spef]} { fail_run "no probe net in $spef" }
  puts "coupling: $spef holds $capacitors coupling capacitors, $total fF"
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
suppress_msg 1212

# The probes below read loads in fF, and the SDCs are written in ps.
xtalk_link $level $partitions

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Without -keep_capacitive_coupling the timer grounds every coupling
# capacitance once for any factor above zero (0.5, 2 and 4 give the load of
# 1), so the capacitors are kept and the factor scales them.
proc read_parasitics {file design instance factor} {
  set divider [spef_header $file $design]

  set options [list -keep_capacitive_coupling -coupling_reduction_factor $factor]
  if {$instance ne ""} { lappend options -path $instance }
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$options $file} message]
  sta::set_path_divider /
  if {$failed} { fail_run "$file: $message" }
}

proc wire_load {net} {
  if {[llength [get_nets -quiet $net]] == 0} { fail_run "no net $net to probe the coupling factor" }
  with_output_to_variable text [list report_net -digits 5 $net]
  if {![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?} $text -> low high]} {
    fail_run "unread net report of $net"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}

# A net that passes a partition's pin carries the parasitics of both
# levels once they are read flat, so the probe is the first candidate of
# the file that stays within its level.
proc probe {spef instance} {
  foreach candidate [dict get $::candidates $spef] {
    lassign $candidate net ground coupling
    set name [expr {$instance eq "" ? $net : "$instance/$net"}]
    set nets [get_nets -quiet $name]
    if {![llength $nets]} continue
    if {[llength [get_pins -quiet -of_objects $nets -filter "is_hierarchical == 1"]]} continue
    return [list $name $ground $coupling]
  }
  fail_run "no net of $spef below '$instance' to probe the coupling factor"
}

proc load_parasitics {factor} {
  foreach {spef owner instance} $::spefs { read_parasitics $spef $owner $instance $factor }

  lassign [bare_drivers] bare drivers

  foreach {spef owner instance} $::spefs {
    lassign [probe $spef $instance] name ground coupling
    set wanted [expr {$ground + $factor * $coupling}]
    set load [wire_load $name]
    if {abs($load - $wanted) > 0.002 + 0.002 * $wanted} {
      fail_run [format "factor %s: %s carries %.4f fF of wire, %.4f wanted (%.4f ground, %.4f coupling)" \
                  $factor $name $load $wanted $ground $coupling]
    }
    lappend ::probe_lines [format "  factor %-4s %-40s %9.4f fF (ground %.4f + %s x coupling %.4f)" \
                             $factor $name $load $ground $factor $coupling]
  }

  return $bare
}

# A level takes its coupling once at first, so that the SDC picks the
# register of its port budgets as sign-off picks it. A second reading below
# an instance leaves a partition's nets as the first one made them (the
# probe shows it), so the flat engine is read once, with the bound's factor,
# and its budgets count from registers timed with that factor.
set probe_lines {}
set bare [load_parasitics [expr {$level eq "flat" ? $factor : 1.0}]]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
xtalk_constraints $level $sdc_files {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# ---------------------------------------------------------------------------
# Nominal and bound
# ---------------------------------------------------------------------------
# A reduced net keeps the load it had when the SDC first asked for an
# arrival, which the SDC's set_load does not reach. Sign-off reads a level's
# SPEF again after the constraints, and so does this session, once for the
# nominal slack and once for the bound. The flat engine has no nominal
# figure here, as flat timing gives it.
proc ps {value} { return [format %.1f $value] }

set infinite 1e20
set nominal_wns "-"
if {$level ne "flat"} {
  if {$nominal eq "yes"} {
    load_parasitics 1.0
    set nominal_wns [ps [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  }
  set bare [load_parasitics $factor]
}

set bound_wns [expr {[sta::worst_slack_cmd $side] * 1e12}]
set bound_tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
if {abs($bound_wns) > $infinite} { fail_run "no $check path is timed" }

# Nets of the worst path, driver and load side alike, for the share script
set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} { fail_run "no worst $check path" }
set worst_slack [get_property $worst slack]
if {abs($worst_slack - $bound_wns) > 0.05} { fail_run "worst path at [ps $worst_slack] ps, not at the WNS of [ps $bound_wns] ps" }
set path_nets {}
foreach point [get_property $worst points] {
  set pin [get_property $point pin]
  # A port's pin gives no net, and its net carries the port's name.
  set nets [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL]
  if {![llength $nets]} { set nets [get_nets -quiet [get_full_name $pin]] }
  foreach net $nets { lappend path_nets [get_full_name $net] }
}
set path_nets [lsort -unique $path_nets]
if {![llength $path_nets]} { fail_run "the worst $check path passes no net" }
set worst_start [get_full_name [get_property $worst startpoint]]
set worst_end   [get_full_name [get_property $worst endpoint]]

file mkdir $out_dir
set stem $out_dir/$level.$mode.$corner
set channel [open $stem.nets w]
puts $channel [join $path_nets \n]
close $channel

set channel [open $stem.rpt w]
puts $channel "Crosstalk bound of $level, mode $mode, corner $corner: $check with coupling x $factor"
puts $channel "netlists     $netlists"
puts $channel "parasitics   [lsort -unique [lmap {spef owner instance} $spefs { set spef }]]"
puts $channel "constraints  $sdc_files"
puts $channel "annotation   $bare nets without parasitics"
puts $channel "nominal      worst $check slack $nominal_wns ps with coupling x 1.0"
puts $channel ""
puts $channel "Wire load of the most coupled net of each SPEF after each read"
puts $channel [join $probe_lines \n]
puts $channel ""
close $channel
sta::redirect_file_append_begin $stem.rpt
report_checks -path_delay $side -group_path_count $path_count -format end
report_checks -path_delay $side -fields {slew capacitance fanout} -digits 1
sta::redirect_file_end

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set missed [expr {$bound_wns < 0}]
set verdict [expr {$missed ? "FAIL" : "PASS"}]
set summary [format "%-8s %-8s %-3s %-5s %4s %9s %10s %9s  %-7s" $level $mode $corner $check $factor \
  [ps $bound_wns] [ps $bound_tns] $nominal_wns $verdict]
set channel [open $stem.sum w]
puts $channel $summary
puts $channel "worst $worst_start -> $worst_end"
close $channel

puts [format "%-8s %-8s %-3s %-5s %4s %9s %10s %9s  %-7s" level mode cor check x "bound WNS" "bound TNS" nominal verdict]
puts $summary
if {$missed} { puts "XTALK MISSED: $level $mode $corner: $check bound [ps $bound_wns] ps with coupling x $factor" }
exit $missed
