# ===========================================================================
# sce_part.toml : sign-off configuration of the partition
# ===========================================================================

include = "signoff/sce_part.limits.toml"
design  = "designs/sce_part.json"

[files]
synth = "build/sce_part/synth/sce_part.v"
def   = "build/sce_part/final/sce_part.def"
gds   = "build/sce_part/final/sce_part.gds"

# The last stage's ECO against the routed design that it starts from. The
# start is the DEF written beside the routed database, since the sign-off
# tools cannot read that database's newer schema.
[frozen]
start = "build/sce_part/pnr/9_detail_route.def"
keep  = ["ports", "logic", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sce_part.func.sdc", "constraints/sce_part.scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sce_part.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sce_part.capture.sdc", "constraints/sce_part.scan.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/sce_part.bist.sdc", "constraints/sce_part.scan.sdc"]

# Pins, each launched or captured by a register of the top
[[timing.port]]
name = ["core_rst_n", "grp_id", "cmd_*", "sts_*", "img_*", "res_*", "krn_*", "bist_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 30]
output_pct = [0, 30]

# Scan chains, joined through lockup latches of the top
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 55]
output_pct = [0, 30]

# Drivers and loads of every pin
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "bist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Memories, with the project's own models
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Netlist structure
[[allow]]
what   = "unread_input"
names  = ["cmd_passes[2]"]
reason = "a view runs one to four passes, and the last pass index is the low two bits of cmd_passes - 1, which bit 2 does not change"

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
