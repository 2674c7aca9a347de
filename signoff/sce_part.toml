# ===========================================================================
# sce_part.toml : sign-off configuration of the partition
# ===========================================================================

include = "signoff/sce_part.limits.toml"
design  = "designs/sce_part.json"

[files]
synth = "build/sce_part/synth/sce_part.v"
def   = "build/sce_part/final/sce_part.def"
gds   = "build/sce_part/final/sce_part.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sce_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sce_part.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sce_part.capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/sce_part.bist.sdc"]

# Memories, with the project's own models
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
