include = "signoff/tabouret_bcr.limits.toml"
design = "build/eco3/design.json"
patience = 3

# release 1.3: the sticky buffer-full bit and the version codes, made in the metal layers of release 1.2's final
# layout with its spare cells alone
[files]
synth = "build/eco3/synth/tabouret_bcr.v"
def = "build/eco3/final/tabouret_bcr.def"
gds = "build/eco3/final/tabouret_bcr.gds"

[decks]
extra_rules = false

# committed scan definition of 1.3, renewed only by make eco3-renew-scan-def
[[rebuilt]]
committed = "doc/scan_chains_1.3.def"
built = "build/eco3/gate/final/scan_chains.def"

[frozen]
start = "build/eco2/final/tabouret_bcr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "netlist", "logic"]
except = [
    "spare_lane2_attr_2_and0",
    "spare_lane2_attr_2_buf0",
    "spare_lane2_attr_2_flop0",
    "spare_lane2_attr_2_mux0",
    "spare_lane2_attr_2_nor0",
    "spare_lane2_attr_2_or0",
    "spare_lane2_attr_5_mux0",
    "spare_lane2_attr_5_or0",
    "spare_lane3_attr_2_buf0",
    "spare_lane3_attr_2_nand0",
    "spare_lane3_attr_2_nor0",
    "spare_tap_0_inv0",
    "spare_tap_0_nand0",
    "u_core_regs.local_q1[5]",
    "u_core_regs.local_q1[5]$_DFF_PN0_",
    "u_core_regs.local_q1[8]",
    "u_core_regs.local_q1[8]$_DFF_PN0_",
    "u_tap.dr_shift[28]",
    "u_tap.dr_shift[28]$_DFFE_PN0P_",
    "u_tap.dr_shift[29]",
    "u_tap.dr_shift[29]$_DFFE_PN0P_",
    "u_lane2.u_record.s6_data[30]",
    "u_lane2.u_record.s6_data[30]$_DFFE_PN0P_",
]
reason = "The thirteen spare cells that the change uses, named one by one so that every other spare stays held, and the five registers whose inputs the change rewires, each under its register name (logic) and its cell name (netlist). The spare flop becomes a register and a sink of the clock tree, and the spare gates and buffers take its next state, the STATUS read and the version codes. STATUS bit 5 and ID bit 8 of the read pipeline (local_q1) and IDCODE bits 28 and 29 of the TAP data register take new next states, and the scan input of the flop that follows the new one on its chain comes from the new flop."

# a metal-only change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The edit routes again the 41 nets whose pins change, and detailed routing moves the neighbours where the new wires
# pass them: 154 nets in all at eco3-7 (106 at eco3-6, whose wires took other tracks).
[[goal]]
figure = "nets_rerouted"
max = 160

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "asserts asynchronously and is released through the core's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.stage1", "u_fabric_reset_sync.stage2"]
reason = "asserts asynchronously and is released through the fabric's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "The TAP reset is asynchronous at both edges, as IEEE 1149.1 allows. With tms high every TAP register takes its reset value again at the next tck edge, so a release close to an edge changes no state."

# in scan test the resets bypass their synchronizers
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_core_n", "hresetn"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the resets only while the clocks are stopped"

# register access handshake between hclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request"]
to = ["u_crossing.u_request_sync.stage1"]
reason = "request level of the four-phase handshake, into the core through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.ack"]
to = ["u_crossing.u_ack_sync.stage1"]
reason = "acknowledge level of the four-phase handshake, back into the fabric through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
to = ["u_crossing.u_core_ready_sync.stage1"]
reason = "the core's reset level tells the fabric that the core is ready, through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.access_addr", "u_crossing.access_write", "u_crossing.access_wdata"]
reason = "held access, loaded before the request rises and kept until the acknowledge returns, so the core reads it only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.read_data"]
reason = "read snapshot, loaded before the acknowledge rises and kept until the next access, so the fabric reads it only behind the synchronized acknowledge"

# self-test between tck and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run"]
to = ["u_bist_run_sync.stage1"]
reason = "self-test start level from the TAP, into the core through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done"]
to = ["u_tap.u_done_sync.stage1"]
reason = "self-test done level, into tck through the synchronizer inside the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail_status"]
reason = "the fail flags are steady while the synchronized done is high, and the TAP captures them masked by it"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock domain to another"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "accesses are 32-bit and word-aligned, so the slave ignores the byte address"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats BUSY as IDLE, so htrans[1] alone tells whether a transfer starts"

# resets and scan: the project's own port budgets
# scan pins get a quarter of the core period in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# functional ports keep their budgets in scan test
[[timing.port]]
name = ["tr_*", "trig_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["rec_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

[power]
workload = "test=workload"

# coverage
[[coverage.exclude]]
module = "bcr_ahb_slave"
text = ["default: begin"]
reason = "the state register takes only the six codes of its type, from reset and from the next-state logic, so the two spare codes never occur"

[[coverage.exclude]]
module = "bcr_bist_ctrl"
text = ["default: begin"]
reason = "the state register takes only the six codes of its type, from reset and from the next-state logic, so the two spare codes never occur"
