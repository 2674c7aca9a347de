# ===========================================================================
# sce_top.scan.sdc : shift paths cut in the at-speed modes
# ===========================================================================

# ---------------------------------------------------------------------------
# Scan chains (core_clk, fab_clk)
# ---------------------------------------------------------------------------

# scan_en is held low in func, capture and bist, but the SDFH setup arc to SI
# carries no condition, so every shift path would still be timed at the
# functional periods, across the fab_clk and core_clk crossing too. They only
# ever shift in scan shift mode, whose constraints time them. A chain hop
# between the clocks keeps a bound of one core period, as every crossing must.
set_max_delay -ignore_clock_latency 675.0 -to [get_pins */SI]
set_false_path -hold -to [get_pins */SI]

# The lockup latches lie only on the chains, between two clock domains and at
# every partition boundary, so their inputs see nothing but shift data.
set_false_path -to [get_pins scan_lockup_*/D]

# Each lockup latch at a partition edge drives a chain input of the block,
# whose view carries the same unconditioned setup arc as SI.
set_false_path -to [get_pins u_part*/scan_in*]

# A chain's last flop reaches scan_out only as shift data, so the port is
# timed in scan shift mode alone.
set_false_path -to [get_ports scan_out*]

# scan_in reaches only the first element of its chain, which takes it in
# scan shift mode alone. Where that element is clocked by fab_clk, the path
# is a crossing from core_clk all the same, and keeps a bound. The port's
# delay counts from the mean clock arrival at the registers, some 740 ps at
# SS with the late derate, which the bound takes in as data delay. Three core
# periods hold that, the port's own budget and up to 400 ps of repeaters to
# the chain's first element (run r28 missed two periods by 23 ps).
set_max_delay -ignore_clock_latency [expr {3 * 675.0}] -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
