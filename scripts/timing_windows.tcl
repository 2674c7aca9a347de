# ===========================================================================
# timing_windows.tcl : timing window of every net, for windowed coupling
# ===========================================================================
#
# Sourced by crosstalk_windows.tcl (make crosstalk) and by the layout's ECO
# (flow/common/finish.tcl). write_windows FILE PARTITIONS writes one line a
# net: its name, the clocks whose edges reach its driver, and its earliest
# and latest transition in ps, half a slew wider on each side; '-' for a net
# that no clock's edge reaches. Lines '# clock NAME PERIOD' come first.
# crosstalk_windows.py reads the file. In a session with several scenes the
# window spans them all.

namespace eval timing_windows {
  variable infinite 1e12
}

# The driver of a net is its leaf output pin or its input port.
proc timing_windows::driver {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $pin is_hierarchical]} { return $pin }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} { return $port }
  }
  return ""
}

proc timing_windows::window {driver} {
  variable infinite
  set clocks [lsort -unique [lmap clock [get_property $driver clock_domains] {get_name $clock}]]
  set times {}
  foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
    set value [get_property $driver $property]
    if {$value ne "" && abs($value) < $infinite} { lappend times $value }
  }
  if {![llength $clocks] || ![llength $times]} { return - }
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $driver $property]
    if {$value ne "" && $value > $slew} { set slew $value }
  }
  return [format "%s\t%.2f\t%.2f" [join $clocks ,] \
            [expr {[tcl::mathfunc::min {*}$times] - $slew / 2.0}] [expr {[tcl::mathfunc::max {*}$times] + $slew / 2.0}]]
}

# Returns {windowed quiet undriven}. A net that crosses a partition's edge
# in flat timing has a name on each side; the side without the driver takes
# the window of the other.
proc write_windows {file partitions} {
  set windows {}
  set open_nets {}
  foreach net [get_nets -hierarchical *] {
    set driver [timing_windows::driver $net]
    if {$driver eq ""} {
      lappend open_nets [get_full_name $net]
    } else {
      dict set windows [get_full_name $net] [timing_windows::window $driver]
    }
  }
  foreach pin [get_pins -quiet [lmap name $partitions {string cat $name /*}]] {
    if {![get_property $pin is_hierarchical]} { continue }
    set inside [get_full_name $pin]
    set outside [lindex [lmap net [get_nets -quiet -of_objects $pin] {get_full_name $net}] 0]
    if {$outside eq ""} { continue }
    if {[dict exists $windows $inside] && ![dict exists $windows $outside]} {
      dict set windows $outside [dict get $windows $inside]
    } elseif {[dict exists $windows $outside] && ![dict exists $windows $inside]} {
      dict set windows $inside [dict get $windows $outside]
    }
  }
  set undriven 0
  foreach name $open_nets {
    if {![dict exists $windows $name]} {
      incr undriven
      dict set windows $name -
    }
  }
  set windowed 0
  set quiet 0
  set channel [open $file w]
  foreach clock [all_clocks] {
    puts $channel "# clock [get_name $clock] [get_property $clock period]"
  }
  dict for {name window} $windows {
    if {$window eq "-"} {
      puts $channel "$name\t-\t0\t0"
      incr quiet
    } else {
      puts $channel "$name\t$window"
      incr windowed
    }
  }
  close $channel
  return [list $windowed [expr {$quiet - $undriven}] $undriven]
}
