# ===========================================================================
# scan_swap.tcl : partition flops to SDFH scan flops
# ===========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
source [file dirname [info script]]/settings.tcl

open_stage 2_pdn $macro_views $::env(SDC)

swap_scan_flops $scan_twins $scan_exclude scan_en
global_connect

save_stage 3_scan_swap
report_stage 3_scan_swap
