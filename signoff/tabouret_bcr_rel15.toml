include = "signoff/tabouret_bcr.limits.toml"
design = "build/rel15/design.json"
patience = 3

# release 1.5: laid out afresh from the patched RTL of 1.5 by the flow of release 1.0, with the spares of release 1.2
[files]
synth = "build/rel15/flow/synth/tabouret_bcr.v"
def = "build/rel15/final/tabouret_bcr.def"
gds = "build/rel15/final/tabouret_bcr.gds"

[decks]
extra_rules = false

# committed pin order and scan definition of 1.5, renewed only by make renew-pin-order and make rel15-renew-scan-def
[[rebuilt]]
committed = "flow/pin_order.tsv"
built = "build/rel15/flow/floorplan/pin_order.tsv"

[[rebuilt]]
committed = "doc/scan_chains_1.5.def"
built = "build/rel15/gate/final/scan_chains.def"

# The spares are added to the flow's final layout as in release 1.2, and the table holds every other cell to it.
[frozen]
start = "build/rel15/flow/final/tabouret_bcr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "The comparison takes each of the 286 spare flops for an added register and an added flop of the clock tree, although its clock pin and reset are tied and it holds no state of the function. Every other cell is held to logic and to the clock tree."

# The provision's size: at most 146 clusters of 19 cells (two spare flops, twelve gates, a delay cell, a buffer and five
# ties), placed in free sites with no cell of the flow's layout moved or resized; the layout of 1.5 takes 143 clusters,
# 2,717 cells. Only the tie nets are new, and detailed routing moves about as many neighbours where the new cells' pins
# and wires touch them.
[[goal]]
figure = "cells_added"
max = 2774

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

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
