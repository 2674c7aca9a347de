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

# The last stage's ECO against the routed design that it starts from. The
# start is the DEF written beside the routed database, since the sign-off
# tools cannot read that database's newer schema.
[frozen]
start = "build/sce_top/pnr/9_rtl_eco.def"
keep  = ["ports", "logic", "pins", "pin_order", "outline"]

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

# Netlist structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches on the scan chains, one at every crossing of a clock domain or a partition edge"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite word accesses only: the byte address bits, the burst type and the protection are not used, and BUSY counts as IDLE, so htrans[1] alone tells a transfer"

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.br_req", "u_cfg.br_ack", "u_cfg.irq_core", "u_mbist.busy", "u_mbist.done", "u_mbist.fail", "u_tap.bist_ctrl", "u_west.bist_busy", "u_west.bist_done", "u_west.bist_fail"]
reason = "bridge request and acknowledge, interrupt and BIST control and status, each bit into a two-flop synchronizer of the other domain. The 38 status bits change together on a controller's start and end but may resolve a TCK cycle apart, so the TAP takes the status word only when two successive synchronized samples agree; tested by the TAP unit bench and +test=bist_fault"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_fab_rst.stage1_q"]
reason = "outside fabric reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst.stage1_q"]
reason = "outside core reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_rst.stage2_q"]
reason = "the synchronized core reset, which reaches the fabric domain only through the bridge's synchronizer"

[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
to     = ["u_tap.bist_ctrl", "u_tap.ir", "u_tap.state", "u_tap.tdo"]
reason = "IEEE 1149.1 asynchronous TAP reset, applied with TCK stopped; tested by +test=tap"

[[crossing]]
scheme = "other"
from   = ["u_cfg.br_rdata", "u_cfg.br_err"]
reason = "four-phase bridge: read data and error are held from before the acknowledge until the request falls, and the fabric side takes them only after the synchronized acknowledge; tested by +test=ahb and +test=resets"

[[crossing]]
scheme = "other"
from   = ["u_ahb.br_addr", "u_ahb.br_wdata", "u_ahb.br_write"]
reason = "four-phase bridge: address, data and direction are held from before the request until the acknowledge, and the core side takes them only after the synchronized request; tested by +test=ahb"

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_part*/scan_in*" = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the stitching drives the partitions' scan_in pins from the top's own chain segments, where the RTL chains the partitions directly, and in functional mode (scan_en = 0) a partition reads scan_in nowhere, so these pins are held as the mode has them"
