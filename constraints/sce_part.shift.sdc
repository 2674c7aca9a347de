# ===========================================================================
# sce_part.shift.sdc : partition constraints, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set core_period 5000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift: scan_mode and scan_en are both high, and the core clock
# carries the 200 MHz test clock
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM macros, typical view only
foreach macro {fakeram_256x64 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Ports (core_clk)
# ---------------------------------------------------------------------------

# Budgets at the partition pins follow from the registers of the top that
# launch and capture them (Coney-SCE partition budgets, section 2).
set outside [at_mean_arrival core_clk]

set from_top [get_ports {core_rst_n grp_id[*] cmd_start cmd_kset[*] cmd_passes[*] cmd_flush
                         img_valid img_init img_index[*] img_weight[*] img_group[*]
                         krn_valid krn_write krn_addr[*] krn_wdata[*] bist_start}]
set_input_delay {*}$outside -max [expr {0.30 * $core_period}] $from_top
set_input_delay {*}$outside -min 0.0                          $from_top

set to_top [get_ports {sts_busy sts_stall res_valid res_index[*] res_data[*]
                       krn_rvalid krn_rdata[*] bist_busy bist_done bist_fail[*]}]
set_output_delay {*}$outside -max [expr {0.30 * $core_period}] $to_top
set_output_delay {*}$outside -min 0.0                          $to_top

# Scan data passes lockup latches of the top, open while the clock is low
set_input_delay  {*}$outside -max [expr {0.55 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0                          [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0                          [get_ports {scan_out[*]}]
