# ===========================================================================
# sce_top.shift.sdc : top-level constraints, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period 5000.0
set fab_period  5000.0
set tck_period  20000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk  -period $fab_period  [get_ports fab_clk]
create_clock -name tap_tck  -period $tck_period  [get_ports tap_tck]

set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# core_clk and fab_clk carry one in-phase test clock and are timed together,
# lockup latches included. tap_tck stays unrelated, and -allow_paths keeps its
# crossings timed, so that each keeps the bound given below.
set_clock_groups -asynchronous -allow_paths -group {core_clk fab_clk} -group tap_tck

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift at 200 MHz: scan_mode and scan_en both high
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
foreach macro {fakeram7_2048x39 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Streams and scan data (core_clk)
# ---------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]

set detector [get_ports {det_valid det_data[*] det_last det_kset[*] out_ready}]
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] $detector
set_input_delay {*}$outside -min 0.0                          $detector

set replay [get_ports {rep_valid rep_data[*] rep_last}]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $replay
set_input_delay {*}$outside -min 0.0                          $replay

set_input_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0                          [get_ports {scan_in[*]}]

set stream_out [get_ports {det_ready rep_ready out_valid out_data[*] out_last scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $stream_out
set_output_delay {*}$outside -min 0.0                          $stream_out

# ---------------------------------------------------------------------------
# AHB-Lite (fab_clk)
# ---------------------------------------------------------------------------

set outside [at_mean_arrival fab_clk]

set bus_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                       ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$outside -max [expr {0.50 * $fab_period}] $bus_in
set_input_delay {*}$outside -min 0.0                         $bus_in

set bus_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp fab_irq}]
set_output_delay {*}$outside -max [expr {0.50 * $fab_period}] $bus_out
set_output_delay {*}$outside -min 0.0                         $bus_out

# ---------------------------------------------------------------------------
# Test access port (tap_tck)
# ---------------------------------------------------------------------------

set outside [at_mean_arrival tap_tck]

set_input_delay  {*}$outside -max [expr {0.40 * $tck_period}] [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$outside -min 0.0                         [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside -max [expr {0.40 * $tck_period}] [get_ports tap_tdo]
set_output_delay {*}$outside -min 0.0                         [get_ports tap_tdo]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

set bound $core_period
set resets [get_ports {core_rst_n fab_rst_n tap_trst_n}]

# Each reset is referred to the clock of its domain, with no delay of its
# own, so that the timer sees a start point. The set_max_delay below bounds
# it in place of that clock.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock fab_clk  [get_ports fab_rst_n]
set_input_delay 0.0 -clock tap_tck  [get_ports tap_trst_n]

# The resets come from outside with no clock. core_rst_n and fab_rst_n enter
# two-flop synchronizers and tap_trst_n clears the TAP directly, so each is
# bounded to one core period and has no hold or removal check.
set_max_delay -ignore_clock_latency $bound -from $resets
set_false_path -hold -from $resets

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------

set first_stages [get_pins {u_bist_ctl.u_ctrl_sync.stage1_q*/D u_tap.u_status_sync.stage1_q*/D}]

# First stages of the two-flop synchronizers between the TAP and the core:
# BIST_CTRL (tap_tck to core_clk) and BIST status (core_clk to tap_tck). Each
# may resolve either way, so the wire is bounded to one core period and the
# hold check is dropped. The bridge between core_clk and fab_clk is timed as
# any other path in this mode.
set_max_delay -ignore_clock_latency $bound -from [get_clocks tap_tck] -to [get_pins u_bist_ctl.u_ctrl_sync.stage1_q*/D]
set_max_delay -ignore_clock_latency $bound -from [get_clocks core_clk] -to [get_pins u_tap.u_status_sync.stage1_q*/D]
set_false_path -hold -to $first_stages

# With scan_en high every scan flop takes SI, so its D pin holds functional
# data that no shift edge captures. Between core_clk and fab_clk, whose trees
# differ by some 300 ps, such a path would otherwise need hold padding that
# breaks the bridge's bound in func. Hold is dropped on D alone; the chain
# hops through SI and the lockup latches keep theirs, and the scan flush
# bench shifts every chain with the functional logic running.
proc scan_data_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[get_name $pin] eq "D" && [string match SDFH* [get_property [$pin instance] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}
set_false_path -hold -from [get_clocks fab_clk]  -to [scan_data_pins core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [scan_data_pins fab_clk]
