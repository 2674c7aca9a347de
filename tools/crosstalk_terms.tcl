# ===========================================================================
# crosstalk_terms.tcl : probe of laypnr's crosstalk terms on a routed level
# ===========================================================================
#
# Run in laypnr from the project's root:
#   TERMS_BUILD=build TERMS_LEVEL=sce_top TERMS_MODE=func laypnr -exit -no_init tools/crosstalk_terms.tcl
# It times the level at SS from sign-off's SPEF with its coupling read at
# the factors 1 and 0, each time nominal and with the aim's crosstalk terms
# (set_signoff_aim -coupling 2, every other factor neutral, fitted terms
# off), and prints the worst setup slack of each. Where the terms gave
# crosstalk alone, they would add nothing with the coupling read at 0.

set error_tag TERMS
source scripts/timing_common.tcl

set build  [setting TERMS_BUILD build]
set level  [setting TERMS_LEVEL sce_top]
set mode   [setting TERMS_MODE func]
set run    $build/signoff/$level

foreach lib [corner_libs [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7] SS] { read_liberty $lib }
if {$level eq "sce_top"} { read_liberty $build/sce_part/views/sce_part_SS.lib }
read_verilog $run/layout/final.v
link_design $level

set ::clock_tree_built 1
proc give_macros {args} {
  if {[namespace which ::clock_arrival::macros] ne ""} {
    proc ::clock_arrival::macros {} { return {fakeram7_2048x39 fakeram7_256x32 fakeram_256x64 fakeram_256x128 sce_part} }
  }
}
trace add execution source leave give_macros
read_spef $run/parasitics/SS.spef
read_sdc constraints/$level.$mode.sdc
if {$mode ne "shift"} { read_sdc constraints/$level.scan.sdc }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }

proc terms {on} {
  if {$on} {
    set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0 -cover 1
    set_signoff_parts -fitted_terms 0 -follow_tree 0 -port_growth 0
  } else {
    set_signoff_aim -off
    set_signoff_parts -reset
  }
}

foreach factor {1.0 0.0} {
  read_spef -keep_capacitive_coupling -coupling_reduction_factor $factor $run/parasitics/SS.spef
  terms 0
  set nominal [worst_slack -max]
  terms 1
  set with_terms [worst_slack -max]
  terms 0
  puts [format "TERMS %s %s coupling x %s: nominal WNS %.1f ps, with the terms %.1f ps" $level $mode $factor $nominal $with_terms]
}
