# ===========================================================================
# place.tcl : top global placement and electrical repair
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source [file dirname [info script]]/settings.tcl

open_stage 3_scan_swap $macro_views $::env(SDC)

# The synchronized core reset gates the stream handshake outputs directly
# (the reset edges of the specification), and also clears several thousand
# registers. Left to repair, the port gates sit at the end of the reset's
# buffer tree, some nine buffers deep (run r24 placed: u_core_rst to
# out_valid -39 ps). Every load of the reset that no such port needs moves
# behind a buffer of its own, so that the ports' gates stay near the root,
# and so on down the gates between, up to a few levels.
proc isolate_port_loads {register ports buffer_cell levels} {
  set cone {}
  foreach pin [get_fanin -to [get_ports $ports] -flat] { dict set cone [get_full_name $pin] 1 }
  set drivers [get_pins -of_objects [get_cells $register] -filter "direction == output"]
  if {![llength $drivers]} { error "isolate_port_loads: $register has no output pin" }
  set moved 0
  set nets 0
  for {set level 0} {$level < $levels && [llength $drivers]} {incr level} {
    set next {}
    foreach driver $drivers {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} { continue }
      set kept {}
      set others {}
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[dict exists $cone [get_full_name $load]]} { lappend kept $load } else { lappend others $load }
      }
      if {[llength $kept] && [llength $others] > 1} {
        insert_buffer -buffer_cell $buffer_cell -load_pins $others -buffer_name port_isolation -net_name port_isolation
        incr moved [llength $others]
        incr nets
      }
      foreach load $kept {
        foreach out [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          if {[dict exists $cone [get_full_name $out]]} { lappend next $out }
        }
      }
    }
    set drivers [lsort -unique $next]
  }
  puts "isolation: $moved loads of $register behind $nets buffers, away from [join $ports {, }]"
}

isolate_port_loads $reset_register $reset_ports $isolation_buffer 4

global_placement -timing_driven -density $place_density

# Every port gets its own buffer beside the pin.
estimate_parasitics -placement
buffer_ports -inputs
buffer_ports -outputs

# Repair takes no slew on nets that case analysis holds, but sign-off judges
# them: run r26 left !scan_mode on 309 loads at 1.3 ns. scan_mode is left
# free for this one repair. (Freeing scan_en as well buffered its 14,000
# loads into the fences, which then overflowed in run r27.)
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
release_strays
adopt_strays $fence_reach

save_stage 4_place
report_stage 4_place
