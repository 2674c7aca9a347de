# ===========================================================================
# settings.tcl : partition layout settings, by stage
# ===========================================================================

set design sce_part

set macro_views [list \
  [list $platform_dir/lef/fakeram_256x64.lef  $platform_dir/lib/NLDM/fakeram_256x64.lib] \
  [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lib/NLDM/fakeram_256x128.lib]]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set target_util     0.62
set aspect_ratio    1.4
set core_margin     1.08
set min_height      155.0

set corner_size     25.0
set corner_layers   {M1 M2 M3 M4 M5 M6}

set macro_pattern   fakeram_*
set kernel_master   fakeram_256x128
set image_master    fakeram_256x64
set macro_orient    MY
set column_gap      4.0
set macro_stack_gap 0.48
set macro_halo      2.0
set macro_y_grid    0.048

set tap_distance    25.0
set row_min_width   14.0

set signal_layers   M2-M6
set pin_layer       M6
set pin_span        60.0
set result_pin_span 12.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width      0.018
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        1.08
set m5_offset       0.30
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        4.32
set m6_offset       0.513

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains     16
set scan_twins      {{^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}}
set scan_exclude    {u_tap*}
set sync_stage1     *stage1_q*
set lockup_master   DLLx1_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density   0.70
set output_buffer   BUFx4_ASAP7_75t_R
set clock_ports     {core_clk}
set fence_reach     0.0

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core.
set util_limits     {core 0.57 0.70}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
set clock_pin       clk
set clock_layer     M5
set clock_max_skew  15.0
set clock_max_slew  45.0

# Hold inside a partition reads a few ps worse in the flat top than alone.
set setup_margin    0.0
set hold_margin     10.0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set clock_layers    M4-M6

# Each threshold voltage has its own implant, so its gaps need its own fillers.
set filler_masters  {}
foreach vt $vt_tags {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells  [concat $tap_master $filler_masters]
