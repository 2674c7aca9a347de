# ===========================================================================
# placed_views.tcl : netlist and estimated parasitics of a placed level
# ===========================================================================
#
# Run in OpenROAD with VIEW_LEFS (technology first), VIEW_LIBS, VIEW_DEF,
# VIEW_NETLIST and VIEW_SPEF. The layout tool's databases are of a newer
# revision than OpenROAD reads, so the level is taken from its DEF.

if {[catch {
  foreach lef $::env(VIEW_LEFS) { read_lef $lef }
  foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
  read_def $::env(VIEW_DEF)
} message]} {
  puts "VIEWS ERROR: $message"
  exit 2
}

# Masters with no signal pin (taps, fill, decap) stay out, as in the final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}

file mkdir [file dirname $::env(VIEW_NETLIST)]
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)

# Wire estimates from the placement, with the kit's layer RC
source $::env(PLATFORM_DIR)/setRC.tcl
file mkdir [file dirname $::env(VIEW_SPEF)]
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
puts "views: [[ord::get_db_block] getName] written to $::env(VIEW_NETLIST) and $::env(VIEW_SPEF)"
