# ===========================================================================
# netlist_eco.tcl : laypnr's functional ECO, for the top's RTL ECO stage
# ===========================================================================

# A routed design takes on a new netlist (Verilog or a database). laypnr's
# update_layout pairs registers, blocks and ports by name, changes only the
# cones whose signals differ, keeps every other cell with its place and
# wires, places, repairs and globally routes the new cells, and takes all
# back on an error. Detailed routing follows in the stage's script. Fed the
# current RTL's netlist without the layout's scan chains, it swaps every
# scan flop back to a plain one (probe on run r45's routed top: 14,365 kinds
# changed), so the target carries the base layout's chains.
proc take_on_netlist {target extract_args setup_margin} {
  update_layout -extract_args $extract_args -setup_margin $setup_margin $target
}
