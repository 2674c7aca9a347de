# ===========================================================================
# sce_part.scan.sdc : shift paths cut in the at-speed modes
# ===========================================================================

# ---------------------------------------------------------------------------
# Scan chains (core_clk)
# ---------------------------------------------------------------------------

# scan_en is held low in func, capture and bist, but the SDFH setup arc to SI
# carries no condition, so every shift path would still be timed at 0.675 ns.
# They only ever shift in scan shift mode, whose constraints time them.
set_false_path -to [get_pins */SI]

# A chain's last flop reaches scan_out only as shift data, so the port is
# timed in scan shift mode alone.
set_false_path -to [get_ports scan_out*]
