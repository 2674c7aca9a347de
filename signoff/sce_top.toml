# ===========================================================================
# sce_top.toml : sign-off configuration of the top level
# ===========================================================================

include = "signoff/sce_top.limits.toml"
design  = "designs/sce_top.json"
patience = 3

[files]
synth = "build/sce_top/synth/sce_top.v"
def   = "build/sce_top/final/sce_top.def"
gds   = "build/sce_top/final/sce_top.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sce_top.func.sdc", "constraints/sce_top.scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sce_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sce_top.capture.sdc", "constraints/sce_top.scan.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/sce_top.bist.sdc", "constraints/sce_top.scan.sdc"]

# Memories, with the project's own models
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Hardened partition, with a timing view of each corner written in a session
# of its own
[[macro]]
name = "sce_part"
lef  = "build/sce_part/views/sce_part.lef"
gds  = "build/sce_part/final/sce_part.gds"
lib  = { slow = "build/sce_part/views/sce_part_SS.lib", typical = "build/sce_part/views/sce_part_TT.lib", fast = "build/sce_part/views/sce_part_FF.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
