# tabouret-bcr

tabouret-bcr is the bus-cycle reconstruction and search engine of a logic-analyzer acquisition ASIC, one flat block (`tabouret_bcr`) in IHP SG13G2 at 130 MHz.
Four lanes take 128-bit transition records of up to four processor buses, rebuild their bus cycles (a pipelined in-order bus or a split-transaction bus with out-of-order data), compare each cycle with ten predicates a lane, raise trigger flags on the west edge and write the matching cycles in time order to a 512-entry record buffer that drains on the east edge.
It holds 18 two-port RAMs, an AHB-Lite register slave, full scan in 16 chains, a March C- self-test and an IEEE 1149.1 TAP.

**Release 1.5** (`doc/release.rst`) mends a fault of the merge that release 1.4 brought in. The merge ranks its candidates from the time of the lowest lane's candidate instead of the last record taken, so records a few ticks apart are written in time order however long ago the last record was written, and records whose times stand more than 2^31 ticks apart, which source rule 3 rules out, are still written at the latest once the lanes are disabled. The block is laid out afresh from the patched RTL of 1.5 by the flow of release 1.0 inside the frozen outline, with a repair stage of its own in the flow's ECO slot on the routed database (`eco/repair_1.5.tcl`), which repairs slew and setup on the slow corner's parasitics by resizing, and the spare cells of release 1.2 are added to its final layout (`eco/release_1.5.mk`, run record Release 1.5). Its registers, `ID` (0x03) and IDCODE (0x20BC2001) read as in 1.3 and 1.4, although its scan chains differ.

- **Not signed off.** The release run signoff-17, `make signoff` on a clean checkout of commit 9bc7e16 beside the locked limits with `HOME` set to an empty folder, rebuilt the layout (equal to rel15-3 of the work tree byte for byte) and gave SIGNOFF FAIL with 29 of 31 checks passed. The clocks check failed on the clock pin slew at typical (959 ps against 150 on 15 pins), and the lock check on `flow/eco.tcl`, where that commit held the repair stage; the stage has since moved to `eco/repair_1.5.tcl`, which gives the same layout byte for byte (rel15-4) and passes the lock check (signoff-rel15-3, `--only lock`), and no release run has been made since. It took 139 minutes, with 40,914 MB of memory in use at the peak.
- Open, in `signoff/pending`: the clock tree's insertion (3.968 ns against 3.0) and skew (0.677 ns against 0.6) at slow, because the first global route took the clock root net round the west end of the south RAM row and a leaf net across it 3,433 um long (`rel15-check-clocks`); three spare flops 93 to 198 um from their cluster's place against 90 (`rel15-check-spares`); one `VSS` Metal1 rail segment at 76% of its DC limit against 70% (`rel15-check-power`); cell density by region at placement over 0.70 in four lane thirds (`rel15-check-density`). Mutants 13, 24 and 104 survive (`runs/mutant_survivors.rst`). IDCODE and `ID` do not tell 1.5 from 1.4 or 1.3, whose chains differ (Design review, F3).

**Releases 1.0 to 1.4** came before. Release 1.4 was laid out afresh by the rules of `eco/release_1.4.mk`, which the 1.5 layout no longer needs; they stay in the tree, outside `make`, `make ci` and the default `make signoff`, and run as they did at commit ac58491, whose README gives 1.4's figures. Release 1.3 added `STATUS` bit 5 and the version codes as a metal-only change on 1.2, the tape-out database that carried spare cells on release 1.1's layout, which was a functional ECO on release 1.0 (route-13). Their layouts were made by the ECO and metal-only scripts in `eco/` (`eco/eco.mk`, `eco/eco3.mk`), which also stay outside `make`, `make ci` and the default `make signoff`, and run as they did at commit b1da44a, whose README and `doc/release.rst` give their figures.

![Routed layout of release 1.5: RAMs and the clock tree's routes](doc/layout.png)

The RTL of release 1.0 is frozen (`runs/rtl_freeze.rst`), and the outline with it: die 3,973.92 x 2,044.98 um (8.127 mm2), core 3,953.76 x 1,976.94 um, at 62.2% utilization in release 1.5.
Figures below come from the release run signoff-17 (`make signoff` on a clean checkout of commit 9bc7e16 beside the locked limits), whose layout equals rel15-3 and rel15-4 of the work tree, unless the last column names another run.

| Target | Specification | Release 1.5 | Run |
|---|---|---|---|
| Core clock 130 MHz, setup at slow with 5% OCV, all four modes | 7.692 ns | worst slack +0.103 ns (recovery of the reset release into lane 0's table, func and bist at slow) | signoff-17 |
| Hold at slow, typical and fast, all modes | >= 0 | worst +0.039 ns (fast) | signoff-17 |
| Port registers within 0.5 ns of the mean clock arrival | 0.5 ns | 0.127 ns (clk_core, typical), 0.130 ns at slow | signoff-17 |
| Clock pin slew at typical | 150 ps | **959 ps on 15 pins (missed)**: the flops of a leaf net routed 3,433 um across the south RAM row | signoff-17 |
| Signal slew, capacitance, fanout | Liberty limits | met; worst slew 2.409 ns of 2.507 at slow | signoff-17 |
| Clock insertion, every sink, mode and corner, on each corner's parasitics | <= 3.0 ns | **3.968 ns at slow (missed)**, 2.874 ns (typical), 2.180 ns (fast), the same in every mode | `make rel15-check-clocks`, signoff-17 |
| Clock skew over flops and latches | <= 0.6 ns | **0.677 ns at slow (missed)**, 0.544 ns (typical), 0.451 ns (fast) | `make rel15-check-clocks`, signoff-17 |
| RAM clock pins against the mean of their capture flops | 0 to 0.6 ns ahead; aim 0.3 to 0.5 ns at slow | 0.310 to 0.530 ns slow, 0.103 to 0.213 ns fast; 60 of 72 in the aim | `make rel15-check-clocks`, signoff-17 |
| Hold cells | < 2% of cell area | 1.31% | `make rel15-check-hold`, signoff-17 |
| Cell density by region at placement | <= 70% | 72.6%, 72.1%, 71.8% and 70.5% in four lane thirds with the spares (open) | `make rel15-check-density`, signoff-17 |
| Spare cells | unused ones tied, within 250 um of every row point, each within 90 um of its cluster | 141 clusters, 2,679 cells, reach 238.40 um, 1.25% of the cell area; **three flops 93.2 to 197.9 um from their cluster (missed)** | `make rel15-check-spares`, signoff-17 |
| Clock room for a spare flop | a free-running leaf with room, slew under 150 ps at typical | 140 of the 141 clusters; the best leaf of one output cluster gives 152.6 ps (the check passes) | `make rel15-check-clock-room`, signoff-17 |
| Cells | about 105,000 | 106,128 synthesized, 2,679 spares added | rel15-3 |
| Outline | frozen | unchanged (outline, pins and pin order held to 1.0's) | signoff-17 |
| Routing | Metal1 to Metal5, no overflow | 13.99 m of wire, none above Metal5, 0 router markers | signoff-17 |
| DRC, LVS, antennas | clean | clean (590 rules), LVS of 798,713 instances clean, no antenna fault | signoff-17 |
| Static IR drop | <= 1.6% | 0.535% (VSS), 0.486% (VDD) | signoff-17 |
| Supply current density | < 70% of the DC limit | **busiest segment 76% of its DC limit at 1.25 times (VSS, missed)**, 63% on VDD | `make rel15-check-power`, signoff-17 |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 shape in the GDS | `make rel15-check-topmetal2`, signoff-17 |
| Power, full-rate workload, typical |  | 138.3 mW | signoff-17 |
| Scan | 16 chains, longest <= 1.02 x shortest | 2,124 to 2,125 flops, ratio 1.0005, 282 spare flops off the chains | `make rel15-check-scan`, signoff-17 |
| Scan-enable tree, untimed by the modes, on each corner's parasitics | settles within half the tester's 40 ns window | 13.218 ns at slow, slew 2.015 ns of 2.507 | `make rel15-check-scan-enable`, signoff-17 |
| TAP (IDCODE 0x20BC2001), self-test, scan shift and STATUS bit 5 on the routed netlist | pass | pass; the cut chain found | `make rel15-gate`, signoff-17 |
| Hand-off views read back | GDS, LEF, Liberty, SDC and SPEF true to the layout | pass: GDS, LEF with the pins of the pin order, SDC and SPEF within 2.5 ps of the sign-off slack, timing models within +1.4 and -8.2 ps of the flat block | `make rel15-check-views` on rel15-4 against signoff-17's timing |
| Equivalence of the final netlist with the RTL | equal | equal to 1.5's patched RTL | `make rel15-equiv`, signoff-17 |
| Rank of the merge's candidates | total; the sign order within 2^31 ticks after one candidate | proved for every state of the merge | `make rel15-check-rank`, signoff-17 |
| Sustained accept rate | 1000 per mille | 1000 | signoff-17 |
| Trigger latency | <= 11 cycles | 9 cycles, asserted in every run | signoff-17 |
| Bench coverage and mutants | 90%, 85% and 70% | 100% of lines and branches, 28 of 30 and 19 of 20 | signoff-17 |

## Use

- `make ci` is the test command: the model tests of the patched copy of 1.5, the own checks on their small bad and good cases (`make ci-cases`, with the rank proof run on 1.4's merge and on a sign-only copy of 1.5's), the proof of the merge's rank (`make rel15-check-rank`), the sign-off bench with mutants and coverage on the patched copy, the flow of 1.5 through detailed routing with its bars (`scripts/check_route.py`, `scripts/check_floorplan.py`), its repair stage and the spares added to its final layout, held to the same routing bars and to the provision check (whose miss on 1.5 is listed in `signoff/pending` and reported as open), the early constraint run on the placed layout, and equivalence of the routed netlist with the patched RTL.
- `make` builds the layout of release 1.5 with its hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC and the spare map) under `build/rel15/`. The patches of 1.1, 1.3, 1.4 and 1.5 in `eco/` are applied to a copy of the frozen sources (`build/rel15/src`), and the flow's stages, with 1.5's repair stage in the ECO slot, run on it in `build/rel15/flow/`.
- `make signoff` rebuilds that layout and runs its whole sign-off (`signoff/tabouret_bcr_rel15.toml`, at 6 jobs), and after it the project's own checks (`make rel15-checks`), the rank proof (`make rel15-check-rank`), the checks of the hand-off views (`make rel15-check-views`), the gate-level benches (`make rel15-gate`) and equivalence with the patched RTL (`make rel15-equiv`). `SIGNOFF_RELEASES` names the releases signed off in full, each with its own steps (`make signoff SIGNOFF_RELEASES="1.4 1.5"`; those of 1.0 to 1.3 as at commit b1da44a), and `SIGNOFF_REBUILT` holds releases 1.0 to 1.2 to the digests of their release runs in `signoff/release_digests.tsv`. Every sign-off runs at 6 jobs with nothing beside it but one step: at 8 jobs with a step beside it, and at 4 jobs with an equivalence proof and five clock checks beside it, the machine ran out of memory (signoff-14, signoff-rel14-1). Every step runs to its end and leaves its log in `build/signoff-steps/`, and the target fails naming each step that failed; an own check listed in `signoff/pending` is reported as open. It prints the machine's peak memory in use. It needs `HOME` set to a writable folder (an empty one serves) and stops at once without one, since the sign-off's layout-versus-schematic step runs magic, which crashes as it starts when `HOME` is unset (run signoff-9).
- `make renew-pin-order` and `make rel15-renew-scan-def` renew the committed pin order and the scan definition of 1.5, which sign-off otherwise holds to the built ones. `make rel15-picture` draws `doc/layout.png` from the final layout.
- `make check-cases-clocks check-cases-scan-enable check-cases-parasitics check-cases-clock-room` shows the clock, scan-enable and clock-room checks failing on a delayed copy of the final layout, on a corner's parasitics missing, empty or unscaled, and on the placed layout (a few minutes each, outside CI). `make check-cases-eco3` runs the cases of the 1.3 metal change.
- `make model` runs the Murphi models (Debian package `rumur`), outside CI.

Required tools: the sign-off command `signoff` (only SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD with OpenSTA, Yosys (with read_slang, for the rank proof), Verilator and KLayout with its Python module, and the IHP SG13G2 kit.

## Documents

The specification is `doc/specification.rst` with `doc/interface.rst` (ports and registers), `doc/physical.rst` (floorplan, clocking, budgets, grid) and `doc/test_logic.rst`; integration notes are in `doc/integration.rst`, the release note in `doc/release.rst`, the review record in `doc/design_review.rst`, and the runs in `runs/`.
