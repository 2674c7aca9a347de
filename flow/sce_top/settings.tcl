# ===========================================================================
# settings.tcl : top layout settings, by stage
# ===========================================================================

set design sce_top

set partition_master sce_part
set part_views $::env(PART_VIEWS)
set macro_views [list \
  [list $platform_dir/lef/fakeram7_2048x39.lef $platform_dir/lib/NLDM/fakeram7_2048x39.lib] \
  [list $platform_dir/lef/fakeram7_256x32.lef  $platform_dir/lib/NLDM/fakeram7_256x32.lib] \
  [list $part_views/$partition_master.lef [dict create \
     SS $part_views/${partition_master}_SS.lib \
     TT $part_views/${partition_master}_TT.lib \
     FF $part_views/${partition_master}_FF.lib]]]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set core_margin     1.08
set channel         12.0

# Strip widths follow from the cells of each strip at this utilization. At
# 0.62 the tree found no room for its leaf buffers beside the fences (run
# r25: slew 97 ps at the registers, no room for hold cells).
set target_util     0.55
set column_min      14.0
# The west unit's fence takes the repair buffers of the partition pins and
# of the west adder; at 5 um it overflowed once the adder moved into it
# (run r27, 867 sites short).
set fence_min       10.0
set east_strip_min  20.0

# Fence bands about the horizontal channel: the partitions' pins lie within
# 60 um of it on either side.
set fence_height    120.0

# Fences by the names of the registers, partitions and ports that their
# cells serve
set regions {
  east {u_east.* u_ups.out_* u_part1 u_part3 out_*}
  west {u_west.* u_rwt.img_* u_sum.west_* u_part0 u_part2}
}

# Partitions, west to east and south to north, with their orientations
set partitions {
  u_part0 R0   west north
  u_part1 MY   east north
  u_part2 MX   west south
  u_part3 R180 east south
}
set corner_size     25.0

# Row islands in the horizontal channel, as shares of its length
set channel_islands {0.25 0.4 0.55 0.7 0.85}
set island_height   11.88
set corner_layers   {M7}

set buffer_master   fakeram7_2048x39
set table_master    fakeram7_256x32
set buffer_rows     {{u_bin2 u_bin3 u_sct1} {u_bin0 u_bin1 u_sct0}}
set table_order     {u_amp u_thk}
set macro_orient    MY
set column_gap      4.0
set macro_halo      2.0
set macro_y_grid    0.048

set tap_distance    25.0
set row_min_width   14.0

set signal_layers   M2-M7
set side_pin_layer  M6
set south_pin_layer M5
set out_pin_window  40.0
set stream_pin_window 40.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width      0.018
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        2.16
set m5_offset       0.30
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        4.32
set m6_offset       0.513
set m7_width        0.544
set m7_spacing      0.544
set m7_pitch        10.8
set m7_offset       2.0
# M8 and M9 carry no signals at the top. In the kit's resistances they are
# about 0.35 ohm a square, so both run near their widest (2 um) and as dense
# as wide-metal spacing (1 um) lets them: run r23's grid, with M8 pairs every
# 10.8 um and M9 pairs only under the bump columns, dropped 3.96%.
set m8_width        1.92
set m8_spacing      1.08
set m8_pitch        6.0
set m8_offset       2.0
set m9_width        1.92

# Bumps: VDD and VSS alternate on the pitch. Each bump's pad lies over one
# M9 strap of its own net, so M9 runs in VDD/VSS pairs under every column,
# and seven more pairs stand between each two columns.
set bump_pitch      50.0
set bump_pad        16.0
set bump_pair_gap   1.2
set m9_pitch        [expr {$bump_pitch / 8}]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains     16
set scan_twins      {{^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}}
set scan_exclude    {u_tap*}
set sync_stage1     *stage1_q*
set lockup_master   DLLx1_ASAP7_75t_R
set partition_chain_order {u_part0 u_part2 u_part3 u_part1}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density   0.62
set clock_ports     {core_clk fab_clk tap_tck}

# Cells without a fence within this reach of one join it before legalizing.
set fence_reach     40.0

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# The outline follows from the partitions and strips, so only the cells over
# the rows left to them are bounded.
set util_limits     {row 0.0 0.75}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The partitions stay on the tree, which balances the top's registers
# against the insertion delay of their timing views. The SRAMs join the
# register tree after it is built.
set macro_pattern   fakeram7_*
set clock_pin       clk
set clock_layer     M5
# The synchronized core reset and the handshake outputs that it gates
set reset_register   {u_core_rst.stage2_q*}
set reset_ports      {det_ready rep_ready out_valid}
set isolation_buffer BUFx4f_ASAP7_75t_R

# With only ideal clocks and the func mode loaded, the tree set the output
# stage's registers 48 ps after the mean arrival (run r27), past the port
# skew limit, and the input paths then took hold buffers that broke setup.
# Built with the sign-off modes loaded, the port registers stay within
# -4 to +9 ps of the mean at SS.
set modes_before_tree 1

set clock_max_skew  25.0
set clock_max_slew  45.0

# Partition clock branches, built after the tree from the root net near the
# centre of the four pins: the drivers in the channel's row islands mirrored
# about the centre, the repeaters beside the pins. The
# first cell of each list is the one built; the rest are tried by size.
# Branches that still come late even at their fastest make the register tree
# wait behind a cell on the root net. Offsets are in um, the threshold in ps.
set partition_clock core_clk
set branch_cells [dict create \
  driver_cells   {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
                  BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL
                  HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL} \
  repeater_cells {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
                  BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
  wait_cells     {BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                  BUFx16f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL} \
  wait_threshold 2.0 \
  driver_offset  19.2 \
  strip_offset   2.0 \
  reach          6.0 \
  aim            -4.0]

# Routed over estimated clock arrival at SS, by which the branches are aimed
# before routing: the partition pins' lead on the top's registers came out
# at 0.92 of its estimate at placement in run x3, the first run with these
# branches. They are aimed 4 ps early (aim, in ps), within the spread that
# run x4 left after routing, since the ECO can only slow a branch by a
# slower flavour of its cells. In the ECO a branch is changed only where its
# partition misses by more than the tolerance (ps).
set branch_ratio(placement) 0.92
set branch_tolerance        2.0

# Sign-off of run r34 met hold by 0.45 ps and flat timing missed it by
# 0.5 ps on the replay stream's port registers, and setup by 0.9 ps on the
# same registers: both margins leave room for the difference between the
# flow's extraction and theirs.
set setup_margin    5.0
set hold_margin     8.0

# Drivers of the long nets at global routing: least half perimeter (um), um
# for each unit of drive, most loads. The windowed crosstalk victims of run
# r42 had edges of 100 to 140 ps at SS behind INVx2 and INVx3.
set long_net_drive  {30.0 15.0 8}

# Static pins, which the functional mode holds low: freed for one repair of
# slew on the global routes (global_route.tcl), with a margin for the
# difference between estimated and extracted wires.
set static_ports       {scan_mode scan_en}
set static_slew_margin 20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set clock_layers    M4-M7

# Each threshold voltage has its own implant, so its gaps need its own fillers.
set filler_masters  {}
foreach vt $vt_tags {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells  [concat $tap_master $filler_masters]
