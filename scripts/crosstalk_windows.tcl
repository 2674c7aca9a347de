# ===========================================================================
# crosstalk_windows.tcl : crosstalk delay with timing windows
# ===========================================================================
#
# Run in the layout tool's timer once for each level, mode and corner, with
# the XTALK_ variables that scripts/checks.mk sets. Setup is judged at SS,
# hold at FF.
#
# 1. Nominal timing of the routed, extracted layout, with the coupling
#    capacitors counted once to ground, as sign-off counts them.
# 2. The timing window of every net: the clocks whose edges reach its
#    driver, and its earliest and latest transition, half a slew wider on
#    each side.
# 3. crosstalk_windows.py grounds each coupling capacitor on its own net
#    with the check's factor where the two nets' windows meet (2 for setup:
#    the neighbour switches the other way; 0 for hold: it switches the same
#    way), and with 1 where they do not or the neighbour never switches.
#    A factor of 1 must give the nominal figures, and the check's factor
#    must show on the probe net's load.
# 4. Windowed slack, and the victims with the largest crosstalk delay on the
#    worst paths (each step's delay with the windowed coupling less its
#    nominal delay).
#
# Windows come from nominal timing and are not widened again by the delays
# that crosstalk adds (one pass). Exits 1 on a missed slack, 2 if the check
# could not run.

set error_tag XTALK
source [file join [file dirname [info script]] timing_common.tcl]
source [file join [file dirname [info script]] timing_windows.tcl]

run_guarded [info script]

xtalk_settings
set path_count   [setting XTALK_VICTIM_PATHS 50]
set victim_count [setting XTALK_VICTIMS 20]
set keep_spef    [setting XTALK_KEEP_SPEF no]
set window_script [file join [file dirname [info script]] crosstalk_windows.py]

# Setup is judged at the slow corner, hold at the fast one.
set roles {SS {max setup XTALK_SETUP_FACTOR} FF {min hold XTALK_HOLD_FACTOR}}
if {![dict exists $roles $corner]} { fail_run "corner $corner is none of [dict keys $roles]" }
lassign [dict get $roles $corner] side check factor_name
set factor [setting $factor_name]
if {![string is double -strict $factor] || $factor < 0 || $factor == 1} { fail_run "$factor_name is $factor, a factor other than 1 wanted" }
if {$level ni {sce_part sce_top flat}} { fail_run "XTALK_LEVEL is $level, sce_part, sce_top or flat wanted" }
require_file $window_script "window script"

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
xtalk_inputs $level $partitions $platform_dir $corner

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
catch {suppress_msg STA 1212}

xtalk_link $level $partitions

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Reads one set of files, each with its owner and instance; the level's
# files are read before the constraints and once more after them, as
# sign-off reads a level.
proc load_parasitics {files} {
  foreach {spef owner instance} $files {
    if {[spef_header $spef $owner] ne "/"} { fail_run "$spef has a path divider other than /" }
    set options {}
    if {$instance ne ""} { lappend options -path $instance }
    if {[catch {read_spef {*}$options $spef} message]} { fail_run "$spef: $message" }
  }
  return [bare_drivers]
}
lassign [load_parasitics $spefs] bare drivers

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
if {[catch {set_operating_conditions -analysis_type on_chip_variation} message]} { fail_run $message }
xtalk_constraints $level $sdc_files {}
if {$level ne "flat"} { lassign [load_parasitics $spefs] bare drivers }

# ---------------------------------------------------------------------------
# Nominal slack
# ---------------------------------------------------------------------------
proc ps {value} { return [format %.1f $value] }
proc wns {} { return [worst_slack -$::side] }
proc tns {} { return [total_negative_slack -$::side] }
set infinite 1e12

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  return [expr {[llength $found] ? $found : [get_ports $name]}]
}

# The endpoints of the worst paths, with their slack
proc endpoint_slacks {count} {
  set rows {}
  foreach path [find_timing_paths -path_delay $::side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $rows
}
proc slack_at {pin} {
  set path [lindex [find_timing_paths -path_delay $::side -to [pin_or_port $pin] -group_path_count 1] 0]
  return [expr {$path eq "" ? "" : [get_property $path slack]}]
}

set nominal_wns [wns]
set nominal_tns [tns]
if {abs($nominal_wns) > $infinite} { fail_run "no $check path is timed" }
set nominal_ends [endpoint_slacks 20]

# ---------------------------------------------------------------------------
# Timing windows
# ---------------------------------------------------------------------------
file mkdir $out_dir
set stem $out_dir/windows.$level.$mode.$corner
set work $stem.work
file mkdir $work
lassign [write_windows $work/windows.tsv [expr {$level eq "flat" ? $partitions : {}}]] windowed quiet undriven
if {$windowed == 0} { fail_run "no net has a timing window" }

# ---------------------------------------------------------------------------
# Windowed coupling
# ---------------------------------------------------------------------------
# The script's own error line, if it wrote one, says most.
proc script_error {text} {
  foreach line [split $text \n] {
    if {[regexp {^XTALK ERROR: (.*)$} $line -> message]} { return $message }
  }
  return [lindex [split [string trim $text] \n] end]
}

# The top's wires over the partitions get their cover: the coupling to the
# partitions' wires under them, which neither extraction sees, bounded by
# XTALK_COVER_FF fF a um of their length there.
set arguments [list --windows $work/windows.tsv --factor 1 --factor $factor --pairs]
if {$level eq "flat"} { lappend arguments --boundary {*}$partitions }
set cover_lines {}
if {$level ne "sce_part"} {
  set top_def [setting XTALK_TOP_DEF]
  set part_lef [setting XTALK_PART_LEF]
  set cover_ff [setting XTALK_COVER_FF]
  require_file $top_def "top DEF"
  require_file $part_lef "partition abstract"
  if {[catch {exec $python $window_script cover --def $top_def --lef $part_lef --partitions {*}$partitions \
                --ff-per-um $cover_ff > $work/cover.txt 2>@1} text]} {
    set channel [open $work/cover.txt]
    set written [read $channel]
    close $channel
    fail_run "cover: [script_error "$written\n$text"]"
  }
  set channel [open $work/cover.txt]
  set cover_lines [split [string trim [read $channel]] \n]
  close $channel
  if {![string match "# cover: *" [lindex $cover_lines 0]]} { fail_run "unread cover: [lindex $cover_lines 0]" }
  lappend arguments --cover $work/cover.txt
}
set index 0
set stems {}
foreach {spef owner instance} $spefs {
  set out_stem $work/[expr {$instance eq "" ? $owner : $instance}]
  lappend arguments --spef "$instance=$spef=$out_stem"
  lappend stems $out_stem $owner $instance
}
if {[catch {exec $python $window_script rewrite {*}$arguments 2>@1} text]} {
  fail_run "window rewrite: [script_error $text]"
}
set rewrite_lines [split [string trim $text] \n]
set probes {}
set met_ff 0.0
set apart_ff 0.0
foreach line $rewrite_lines {
  if {[regexp {^windows \S+ \S+: pairs \d+ met \d+ quiet \d+ met_ff (\S+) apart_ff (\S+) unwindowed_nets \d+ of \d+ covered \d+$} $line -> met apart]} {
    set met_ff [expr {$met_ff + $met}]
    set apart_ff [expr {$apart_ff + $apart}]
  } elseif {[regexp {^probe (\S+) ground_ff (\S+) met_ff (\S+) apart_ff (\S+)$} $line -> net ground met apart]} {
    lappend probes [list $net $ground $met $apart]
  } else {
    fail_run "unread line of the window rewrite: $line"
  }
}
if {$met_ff + $apart_ff <= 0} { fail_run "the parasitics hold no coupling capacitance" }
if {[llength $probes] != [llength $spefs] / 3} { fail_run "the window rewrite gave [llength $probes] probes for [expr {[llength $spefs] / 3}] files" }

proc spef_set {suffix} {
  set files {}
  foreach {out_stem owner instance} $::stems { lappend files $out_stem.x$suffix.spef $owner $instance }
  return $files
}
set unit_files [spef_set 1]
set window_files [spef_set [format %g $factor]]

# The probe of each file is its net with the most coupling to neighbours
# whose windows meet its own: its wire load must be its ground, plus the
# factor times that coupling, plus the rest of its coupling once.
proc wire_load {net} {
  if {[llength [get_nets -quiet $net]] == 0} { fail_run "no net $net to probe the window factor" }
  with_output_to_variable text [list report_net -digits 5 $net]
  if {![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?} $text -> low high]} {
    fail_run "unread net report of $net"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}
proc check_probes {factor} {
  set lines {}
  foreach probe $::probes {
    lassign $probe net ground met apart
    set wanted [expr {$ground + $factor * $met + $apart}]
    set load [wire_load $net]
    if {abs($load - $wanted) > 0.002 + 0.002 * $wanted} {
      fail_run [format "factor %s: %s carries %.4f fF of wire, %.4f wanted" $factor $net $load $wanted]
    }
    lappend lines [format "  factor %-4s %-40s %9.4f fF (ground %.4f + %s x met %.4f + apart %.4f)" \
                     $factor $net $load $ground $factor $met $apart]
  }
  return $lines
}

# A factor of 1 must give the nominal figures.
load_parasitics $unit_files
set probe_lines [check_probes 1]
set unit_wns [wns]
set unit_tns [tns]
if {abs($unit_wns - $nominal_wns) > 0.05 || abs($unit_tns - $nominal_tns) > 0.05 + 1e-4 * abs($nominal_tns)} {
  fail_run [format "a window factor of 1 gives WNS %.2f ps and TNS %.1f ps, not the nominal %.2f and %.1f" \
              $unit_wns $unit_tns $nominal_wns $nominal_tns]
}

# The check's factor
load_parasitics $window_files
lappend probe_lines {*}[check_probes $factor]
set window_wns [wns]
set window_tns [tns]
if {abs($window_wns) > $infinite} { fail_run "no $check path is timed with the windowed coupling" }
set moved 0
set shifts {}
foreach row $nominal_ends {
  lassign $row pin slack
  set now [slack_at $pin]
  if {$now eq ""} { fail_run "no $check path to $pin with the windowed coupling" }
  lappend shifts [expr {$now - $slack}]
  if {abs($now - $slack) > 0.01} { incr moved }
}
if {$moved == 0 && $met_ff > 0} { fail_run "the window factor $factor moved none of the [llength $nominal_ends] nominally worst endpoints" }
set mean_shift [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]

# ---------------------------------------------------------------------------
# Victims on the worst windowed paths
# ---------------------------------------------------------------------------
# Each step of a path is a timing edge, a wire or a cell arc. Its delay
# with the windowed coupling, less that of the same edge and edge sense
# with nominal coupling, is the crosstalk delay of the step, which counts
# to the net that the step drives or passes. For hold it is how much
# earlier the edge comes.
proc edge_delay {from to} {
  set edges [get_timing_edges -from [pin_or_port $from] -to [pin_or_port $to]]
  if {![llength $edges]} { return "" }
  set edge [lindex $edges 0]
  return [list [get_property $edge delay_${::side}_rise] [get_property $edge delay_${::side}_fall]]
}
proc pin_net {pin} {
  set nets [get_nets -quiet -of_objects [pin_or_port $pin]]
  if {![llength $nets]} { set nets [get_nets -quiet $pin] }
  if {![llength $nets]} { return "" }
  return [get_full_name [lindex $nets 0]]
}

set steps {}
set paths {}
foreach path [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  set previous ""
  set keys {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous from before
      set delays [edge_delay $from $pin]
      if {$delays ne ""} {
        set step [expr {$arrival - $before}]
        set sense [expr {abs([lindex $delays 0] - $step) <= abs([lindex $delays 1] - $step) ? 0 : 1}]
        set key [list $from $pin $sense]
        dict set steps $key [lindex $delays $sense]
        lappend keys $key
      }
    }
    set previous [list $pin $arrival]
  }
  lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]] $keys]
}
lassign [lindex $paths 0] worst_slack worst_start worst_end

load_parasitics $unit_files
set unit_steps {}
dict for {key delay} $steps {
  lassign $key from to sense
  dict set unit_steps $key [lindex [edge_delay $from $to] $sense]
}

# Each path's slack at its endpoint with nominal coupling: what the windowed
# slack lost beyond its data steps came through its clocks.
set nominal_slacks {}
foreach row $paths {
  set nominal [slack_at [lindex $row 2]]
  lappend nominal_slacks [expr {$nominal eq "" ? "-" : $nominal}]
}

set victims {}
set sign [expr {$side eq "max" ? 1.0 : -1.0}]
set path_file [open $stem.paths w]
puts $path_file "# crosstalk delay by net on the $path_count worst paths of $level $mode $corner ($check, factor $factor)"
puts $path_file "# path INDEX WINDOWED_SLACK_PS NOMINAL_SLACK_PS STARTPOINT ENDPOINT, then step INDEX NET CROSSTALK_PS"
set index 0
foreach row $paths nominal $nominal_slacks {
  incr index
  puts $path_file [join [list path $index [format %.2f [lindex $row 0]] \
                           [expr {$nominal eq "-" ? "-" : [format %.2f $nominal]}] [lindex $row 1] [lindex $row 2]] \t]
  set by_net {}
  foreach key [lindex $row 3] {
    lassign $key from to sense
    set net [pin_net $to]
    if {$net eq ""} { continue }
    set delta [expr {$sign * ([dict get $steps $key] - [dict get $unit_steps $key])}]
    dict set by_net $net [expr {([dict exists $by_net $net] ? [dict get $by_net $net] : 0.0) + $delta}]
  }
  dict for {net delta} $by_net {
    puts $path_file [join [list step $index $net [format %.3f $delta]] \t]
    if {![dict exists $victims $net]} { dict set victims $net [list 0.0 0] }
    lassign [dict get $victims $net] most count
    dict set victims $net [list [expr {max($most, $delta)}] [expr {$count + 1}]]
  }
}
close $path_file
set ranked [lsort -real -decreasing -index 1 [lmap {net row} $victims {list $net [lindex $row 0] [lindex $row 1]}]]
set ranked [lrange $ranked 0 [expr {$victim_count - 1}]]

set channel [open $stem.victims w]
puts $channel "# net\tcrosstalk_ps\tpaths\ttotal_ff"
foreach row $ranked {
  lassign $row net delta count
  with_output_to_variable text [list report_net -digits 3 $net]
  set total "-"
  regexp {Total capacitance: ([0-9.]+(?:-[0-9.]+)?)} $text -> total
  puts $channel [join [list $net [format %.2f $delta] $count $total] \t]
}
close $channel

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set channel [open $stem.rpt w]
puts $channel "Crosstalk delay with timing windows of $level, mode $mode, corner $corner: $check, factor $factor where windows meet"
puts $channel "netlists     $netlists"
puts $channel "parasitics   [lsort -unique [lmap {spef owner instance} $spefs { set spef }]]"
puts $channel "constraints  $sdc_files"
puts $channel "annotation   $bare of $drivers nets without parasitics"
puts $channel "windows      $windowed nets with a window, $quiet quiet, $undriven without a driver"
puts $channel [format "coupling     %.1f fF between nets whose windows meet, %.1f fF apart or quiet" $met_ff $apart_ff]
puts $channel ""
puts $channel [format "nominal      WNS %8.2f ps  TNS %10.1f ps" $nominal_wns $nominal_tns]
puts $channel [format "factor 1     WNS %8.2f ps  TNS %10.1f ps  (must equal nominal)" $unit_wns $unit_tns]
puts $channel [format "factor %-4s  WNS %8.2f ps  TNS %10.1f ps" $factor $window_wns $window_tns]
puts $channel [format "the %d nominally worst endpoints: %d moved, by %+.2f ps on average" [llength $nominal_ends] $moved $mean_shift]
puts $channel "worst path   $worst_start -> $worst_end, [ps $worst_slack] ps"
puts $channel ""
puts $channel "Wire load of each file's probe net"
puts $channel [join $probe_lines \n]
puts $channel ""
puts $channel "Window rewrite"
puts $channel [join $rewrite_lines \n]
if {[llength $cover_lines]} {
  puts $channel ""
  puts $channel "Top wires over the partitions, with the cover added at factor $factor"
  puts $channel [join $cover_lines \n]
}
puts $channel ""
puts $channel "Victims with the largest crosstalk delay on the $path_count worst paths (ps, [expr {$side eq "max" ? "later" : "earlier"}])"
foreach row $ranked {
  lassign $row net delta count
  puts $channel [format "  %8.2f  %3d paths  %s" $delta $count $net]
}
puts $channel ""
close $channel
load_parasitics $window_files
sta::redirect_file_append_begin $stem.rpt
report_checks -path_delay $side -group_path_count 5 -format end
report_checks -path_delay $side -fields {slew capacitance fanout} -digits 1
sta::redirect_file_end

# The rewritten files are large: only the neighbour tables stay, unless asked.
if {$keep_spef ne "yes"} {
  foreach file [glob -nocomplain $work/*.spef] { file delete $file }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set missed [expr {$window_wns < 0}]
set verdict [expr {$missed ? "FAIL" : "PASS"}]
set summary [format "%-8s %-8s %-3s %-5s %4s %9s %9s %10s  %-7s" $level $mode $corner $check $factor \
  [ps $nominal_wns] [ps $window_wns] [ps $window_tns] $verdict]
set channel [open $stem.sum w]
puts $channel $summary
puts $channel "worst $worst_start -> $worst_end"
close $channel

puts [format "%-8s %-8s %-3s %-5s %4s %9s %9s %10s  %-7s" level mode cor check x nominal windowed "win TNS" verdict]
puts $summary
if {$missed} { puts "XTALK MISSED: $level $mode $corner: windowed $check WNS [ps $window_wns] ps with factor $factor where windows meet" }
exit $missed
