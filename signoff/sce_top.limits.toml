# sce_top: Coney-SCE top level, with four sce_part partitions
kind = "block"
kit = "asap7"

# Ceiling of twice the top's own 35,000-cell estimate
cells = 70000

[limits]
# 3% per rail at 1.25 times peak load is 2.4% at peak, shared 2.1% top and 0.3% partition
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw = { fakeram7_2048x39 = 5.0, fakeram7_256x32 = 2.0 }

# Core clock, 1.48 GHz at speed and 200 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 0.675

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0

# Fabric clock, 400 MHz at speed and 200 MHz in scan shift
[[timing.clock]]
name = "fab_clk"
modes = ["func", "capture", "bist"]
period_ns = 2.5

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 5.0

# Test clock, 50 MHz
[[timing.clock]]
name = "tap_tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0

[[timing.clock]]
name = "*"
modes = ["func", "shift", "capture", "bist"]
uncertainty_ns = [0.008, 0.020]

# Detector stream
[[timing.port]]
name = ["det_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 50]
output_pct = [0, 40]

# Replay stream
[[timing.port]]
name = ["rep_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 45]
output_pct = [0, 40]

# Corrected stream; out_ready takes the detector stream's input budget
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 50]
output_pct = [0, 40]

# AHB-Lite and its interrupt, on the fabric clock
[[timing.port]]
name = ["ahb_*", "fab_irq"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]

# Test access port
[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan data
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads of every port
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "bist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput: 4,800 views per 0.25 s rotation at 1.48 GHz
[[goal]]
figure = "bench_view_cycles"
max = 77000

# Memory BIST of all 28 macros, started and read through the TAP
[[goal]]
figure = "bench_bist_cycles"
max = 50000

# Outline at RTL freeze: four partitions 2x2 with 12 um channels, and the
# top's own strips
[[goal]]
figure = "die_area_um2"
max = 138400
