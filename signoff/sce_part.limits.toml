# sce_part: one thickness-group partition of Coney-SCE (four instances at the top)
kind = "block"
kit = "asap7"

# Ceiling of twice the 66,000-cell estimate at the planned 24 lanes
cells = 132000

[limits]
# 3% per rail at 1.25 times peak load is 2.4% at peak, shared 2.1% top and 0.3% partition
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw = { fakeram_256x64 = 2.0, fakeram_256x128 = 4.0 }

# Core clock, 1.48 GHz at speed and 200 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 0.675

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = "*"
modes = ["func", "shift", "capture", "bist"]
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze: 62% starting utilization, 1.4:1 (119.0 x 166.9 um)
[[goal]]
figure = "die_area_um2"
max = 19900
