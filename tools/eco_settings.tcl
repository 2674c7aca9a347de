# ===========================================================================
# eco_settings.tcl : laypnr options of the ECO's repairs
# ===========================================================================

# Repairs on the routed design leave every cell where it stands and rebuild
# no logic: the die is not placed again and no cell moves along its paths,
# so that only new and resized cells are legalized and only their nets are
# routed again.
set eco_setup_options {-skip_remap -skip_cell_moves -skip_placing_again -copy_registers off}

# Hold repair pads only the ends that miss the margin. By default it also
# pads ends that meet it narrowly (RSZ-9495): with the partition's margin
# raised to 15 ps on the routed design of run r40, 68 ends missed and it
# inserted 1,046 buffers.
set eco_hold_options  {-skip_cell_moves -skip_placing_again -hold_missed_only}

# The windowed repairs weigh a per cent of the period as 20 per cent of
# area. At the default, setup repair stopped on run a2's partition at
# -106 ps of windowed slack after four sizes (RSZ-9933: 1 % of the period
# was worth 1.2 % of area).
set_opt_config -area_per_period 20
