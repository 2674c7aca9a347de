# ===========================================================================
# eco_target.tcl : the netlist that the top's RTL ECO takes on
# ===========================================================================
#
# The top's layout is built from its base netlist (release 1.3's RTL) and
# takes the current RTL by an ECO on the routed stage (rtl_eco.tcl). The
# ECO pairs registers, blocks and ports by name and changes only what drives
# them differently, so the netlist that it takes on must carry the layout's
# scan chains: the current RTL's synthesized netlist, with its flops swapped
# for their scan twins as in scan_swap.tcl and stitched in the order of the
# base layout's chain definitions, lockup latches and partitions included.

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

read_kit $macro_views
read_verilog $::env(ECO_NETLIST)
link_design $design
set block [ord::get_db_block]

swap_scan_flops $scan_twins $scan_exclude scan_en

# Chain definitions of the base layout: one header line a chain, then one
# line a cell in shift order (scan_stitch.tcl, write_chains).
proc read_chain_file {file} {
  set chains {}
  set fh [open $file]
  foreach line [split [read $fh] \n] {
    if {[regexp {^chain (\d+) (\S+) (\S+) flops} $line -> index scan_in scan_out]} {
      lappend chains [list $index $scan_in $scan_out {}]
    } elseif {[regexp {^\s+\d+ (flop|lockup|block)\s+\d+ (\S+)\s+(\S+)$} $line -> kind clock name]} {
      if {[llength $chains] == 0} { error "eco target: cell before the first chain in $file" }
      set last [lindex $chains end]
      lset chains end 3 [concat [lindex $last 3] [list [list $kind $clock $name]]]
    } elseif {[string trim $line] ne "" && ![regexp {^#} $line]} {
      error "eco target: unreadable line in $file: $line"
    }
  }
  close $fh
  return $chains
}

proc find_or_fail {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco target: no cell $name in the new netlist" }
  return $inst
}

set chains [read_chain_file $::env(BASE_CHAINS)]
set stitched 0
set latches 0
foreach chain $chains {
  lassign $chain index scan_in scan_out cells
  set net [port_net $scan_in]
  set clock_iterm ""
  foreach cell $cells {
    lassign $cell kind clock name
    switch $kind {
      flop {
        set inst [find_or_fail $name]
        if {[$inst findITerm SI] eq "NULL"} { error "eco target: $name is no scan flop in the new netlist" }
        connect_input [$inst findITerm SI] $net
        set net [output_net $inst QN]
        set clock_iterm [$inst findITerm CLK]
        incr stitched
      }
      lockup {
        if {$clock_iterm eq ""} { error "eco target: lockup $name opens chain $index" }
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [$clock_iterm getNet]
        set net [output_net $latch Q]
        incr latches
      }
      block {
        lassign [split $name :] part_name part_chain
        set part [find_or_fail $part_name]
        drive_sink [$part findITerm "scan_in\[$part_chain\]"] $net
        set net [output_net $part "scan_out\[$part_chain\]"]
        set clock_iterm [$part findITerm $partition_clock]
      }
    }
  }
  drive_sink [$block findBTerm $scan_out] $net
}

# Every scan flop of the new netlist must sit in a chain of the base.
set open_flops [llength [lmap flop [collect_scan_flops $scan_exclude] {
  expr {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL" ? 1 : [continue]}
}]]
if {$open_flops > 0} { error "eco target: $open_flops scan flops of the new netlist are in no chain of the base" }

puts "eco target: [llength $chains] chains, $stitched flops and $latches lockup latches stitched as in the base"
write_db $::env(ECO_TARGET)
