# tabouret-bcr

tabouret-bcr is the bus-cycle reconstruction and search engine of a logic-analyzer acquisition ASIC, one flat block (`tabouret_bcr`) in IHP SG13G2 at 130 MHz.
Four lanes take 128-bit transition records of up to four processor buses, rebuild their bus cycles (a pipelined in-order bus or a split-transaction bus with out-of-order data), compare each cycle with ten predicates a lane, raise trigger flags on the west edge and write the matching cycles in time order to a 512-entry record buffer that drains on the east edge.
It holds 18 two-port RAMs, an AHB-Lite register slave, full scan in 16 chains, a March C- self-test and an IEEE 1149.1 TAP.

**Release 1.5** (`doc/release.rst`) mends a fault of the merge that release 1.4 brought in. The merge ranks its candidates from the time of the lowest lane's candidate instead of the last record taken, so records a few ticks apart are written in time order however long ago the last record was written, and records whose times stand more than 2^31 ticks apart, which source rule 3 rules out, are still written at the latest once the lanes are disabled. The block is laid out afresh from the patched RTL of 1.5 by the flow of release 1.0 inside the frozen outline, with clock steps of its own in the route stage (`eco/route_clocks_1.5.tcl`: the root buffer over the clock pin, and clock loads across a RAM row moved to a net of their tree on their side) and a repair stage of its own in the flow's ECO slot on the routed database (`eco/repair_1.5.tcl`), which repairs slew and setup on the slow corner's parasitics, and the spare cells of release 1.2 are added to its final layout (`eco/release_1.5.mk`, run record Release 1.5). Its registers, `ID` (0x03) and IDCODE (0x20BC2001) read as in 1.3 and 1.4, although its scan chains differ.

- **Signed off with SIGNOFF PASS.** The release run signoff-18, `make signoff` on a clean checkout of commit f9590e2 beside the locked limits with `HOME` set to an empty folder, rebuilt the layout (equal to rel15-6 of the work tree byte for byte) and gave SIGNOFF PASS with 31 checks, the lock compared, the frozen table of the spare stage kept and its goals met; every project step of 1.5 passed but the listed density check. It took 121 minutes, with 38,327 MB of memory in use at the peak. The clock tree that the first layout of 1.5 missed (3.968 ns of insertion, 0.677 ns of skew and 959 ps of clock pin slew in signoff-17) now reads 2.438 ns, 0.508 ns and 104 ps, after the route stage's clock steps (run record Release 1.5).
- Open, in `signoff/pending`: cell density by region at placement over 0.70 in four lane thirds (`rel15-check-density`), as in every release, so by the project's rule 1.5 is not signed off in full. Mutants 13, 24 and 104 survive (`runs/mutant_survivors.rst`). IDCODE and `ID` do not tell 1.5 from 1.4 or 1.3, whose chains differ (Design review, F3). 19 tree buffers and 3 registers of the clock tree still cross a RAM row where their tree has no net of their depth with room on their side (`doc/release.rst`).

**Releases 1.0 to 1.4** came before. Release 1.4 was laid out afresh by the rules of `eco/release_1.4.mk`, which the 1.5 layout no longer needs; they stay in the tree, outside `make`, `make ci` and the default `make signoff`, and run as they did at commit ac58491, whose README gives 1.4's figures. Release 1.3 added `STATUS` bit 5 and the version codes as a metal-only change on 1.2, the tape-out database that carried spare cells on release 1.1's layout, which was a functional ECO on release 1.0 (route-13). Their layouts were made by the ECO and metal-only scripts in `eco/` (`eco/eco.mk`, `eco/eco3.mk`), which also stay outside `make`, `make ci` and the default `make signoff`, and run as they did at commit b1da44a, whose README and `doc/release.rst` give their figures.

![Routed layout of release 1.5: RAMs and the clock tree's routes](doc/layout.png)

The RTL of release 1.0 is frozen (`runs/rtl_freeze.rst`), and the outline with it: die 3,973.92 x 2,044.98 um (8.127 mm2), core 3,953.76 x 1,976.94 um, at 62.2% utilization in release 1.5.
Figures below come from the release run signoff-18 (`make signoff` on a clean checkout of commit f9590e2 beside the locked limits), whose layout equals rel15-6 of the work tree, unless the last column names another run.

| Target | Specification | Release 1.5 | Run |
|---|---|---|---|
| Core clock 130 MHz, setup at slow with 5% OCV, all four modes | 7.692 ns | worst slack +0.086 ns (lane 2's register read, func and bist at slow) | signoff-18 |
| Hold at slow, typical and fast, all modes | >= 0 | worst +0.039 ns (fast) | signoff-18 |
| Port registers within 0.5 ns of the mean clock arrival | 0.5 ns | 0.147 ns (clk_core, slow), 0.141 ns at typical | signoff-18 |
| Clock pin slew at typical | 150 ps | 104 ps, no pin over | signoff-18 |
| Signal slew, capacitance, fanout | Liberty limits | met; worst slew 2.391 ns of 2.507 at slow | signoff-18 |
| Clock insertion, every sink, mode and corner, on each corner's parasitics | <= 3.0 ns | 2.438 ns at slow, 1.623 ns (typical), 1.155 ns (fast), the same in every mode | `make rel15-check-clocks`, signoff-18 |
| Clock skew over flops and latches | <= 0.6 ns | 0.508 ns at slow, 0.389 ns (typical), 0.340 ns (fast) | `make rel15-check-clocks`, signoff-18 |
| RAM clock pins against the mean of their capture flops | 0 to 0.6 ns ahead; aim 0.3 to 0.5 ns at slow | 0.262 to 0.536 ns slow, 0.087 to 0.203 ns fast; 64 of 72 in the aim | `make rel15-check-clocks`, signoff-18 |
| Hold cells | < 2% of cell area | 1.24% | `make rel15-check-hold`, signoff-18 |
| Cell density by region at placement | <= 70% | 72.8%, 72.1%, 71.4% and 70.5% in four lane thirds with the spares (open) | `make rel15-check-density`, signoff-18 |
| Spare cells | unused ones tied, within 250 um of every row point, each within 90 um of its cluster | 143 clusters, 2,717 cells, reach 238.38 um, 1.27% of the cell area | `make rel15-check-spares`, signoff-18 |
| Clock room for a spare flop | a free-running leaf with room, slew under 150 ps at typical | 142 of the 143 clusters; the best leaf of one output cluster gives 153.3 ps (the check passes) | `make rel15-check-clock-room`, signoff-18 |
| Cells | about 105,000 | 106,128 synthesized, 2,717 spares added | rel15-6 |
| Outline | frozen | unchanged (outline, pins and pin order held to 1.0's) | signoff-18 |
| Routing | Metal1 to Metal5, no overflow | 13.73 m of wire, none above Metal5, 0 router markers | signoff-18 |
| DRC, LVS, antennas | clean | clean (590 rules), LVS of 802,212 instances clean, no antenna fault | signoff-18 |
| Static IR drop | <= 1.6% | 0.535% (VSS), 0.467% (VDD) | signoff-18 |
| Supply current density | < 70% of the DC limit | busiest segment 56% of its DC limit at 1.25 times (VSS), 52% on VDD | `make rel15-check-power`, signoff-18 |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 shape in the GDS | `make rel15-check-topmetal2`, signoff-18 |
| Power, full-rate workload, typical |  | 137.6 mW | signoff-18 |
| Scan | 16 chains, longest <= 1.02 x shortest | 2,124 to 2,125 flops, ratio 1.0005, 286 spare flops off the chains | `make rel15-check-scan`, signoff-18 |
| Scan-enable tree, untimed by the modes, on each corner's parasitics | settles within half the tester's 40 ns window | 11.029 ns at slow, slew 2.173 ns of 2.507 | `make rel15-check-scan-enable`, signoff-18 |
| TAP (IDCODE 0x20BC2001), self-test, scan shift and STATUS bit 5 on the routed netlist | pass | pass; the cut chain found | `make rel15-gate`, signoff-18 |
| Hand-off views read back | GDS, LEF, Liberty, SDC and SPEF true to the layout | pass: GDS, LEF with the pins of the pin order, SDC and SPEF within 4.6 ps of the sign-off slack, timing models within +1.5 and -8.3 ps of the flat block | `make rel15-check-views`, signoff-18 |
| Equivalence of the final netlist with the RTL | equal | equal to 1.5's patched RTL | `make rel15-equiv`, signoff-18 |
| Rank of the merge's candidates | total; the sign order within 2^31 ticks after one candidate | proved for every state of the merge | `make rel15-check-rank`, signoff-18 |
| Sustained accept rate | 1000 per mille | 1000 | signoff-18 |
| Trigger latency | <= 11 cycles | 9 cycles, asserted in every run | signoff-18 |
| Bench coverage and mutants | 90%, 85% and 70% | 100% of lines and branches, 28 of 30 and 19 of 20 | signoff-18 |

## Use

- `make ci` is the test command: the model tests of the patched copy of 1.5, the own checks on their small bad and good cases (`make ci-cases`, with the rank proof run on 1.4's merge and on a sign-only copy of 1.5's), the proof of the merge's rank (`make rel15-check-rank`), the sign-off bench with mutants and coverage on the patched copy, the flow of 1.5 through detailed routing with its bars (`scripts/check_route.py`, `scripts/check_floorplan.py`), its repair stage and the spares added to its final layout, held to the same routing bars and to the provision check, the early constraint run on the placed layout, and equivalence of the routed netlist with the patched RTL.
- `make` builds the layout of release 1.5 with its hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC and the spare map) under `build/rel15/`. The patches of 1.1, 1.3, 1.4 and 1.5 in `eco/` are applied to a copy of the frozen sources (`build/rel15/src`), and the flow's stages, with 1.5's clock steps in the route stage and its repair stage in the ECO slot, run on it in `build/rel15/flow/`.
- `make signoff` rebuilds that layout and runs its whole sign-off (`signoff/tabouret_bcr_rel15.toml`, at 6 jobs), and after it the project's own checks (`make rel15-checks`), the rank proof (`make rel15-check-rank`), the checks of the hand-off views (`make rel15-check-views`), the gate-level benches (`make rel15-gate`) and equivalence with the patched RTL (`make rel15-equiv`). `SIGNOFF_RELEASES` names the releases signed off in full, each with its own steps (`make signoff SIGNOFF_RELEASES="1.4 1.5"`; those of 1.0 to 1.3 as at commit b1da44a), and `SIGNOFF_REBUILT` holds releases 1.0 to 1.2 to the digests of their release runs in `signoff/release_digests.tsv`. Every sign-off runs at 6 jobs with nothing beside it but one step: at 8 jobs with a step beside it, and at 4 jobs with an equivalence proof and five clock checks beside it, the machine ran out of memory (signoff-14, signoff-rel14-1). Every step runs to its end and leaves its log in `build/signoff-steps/`, and the target fails naming each step that failed; an own check listed in `signoff/pending` is reported as open. It prints the machine's peak memory in use. It needs `HOME` set to a writable folder (an empty one serves) and stops at once without one, since the sign-off's layout-versus-schematic step runs magic, which crashes as it starts when `HOME` is unset (run signoff-9).
- `make renew-pin-order` and `make rel15-renew-scan-def` renew the committed pin order and the scan definition of 1.5, which sign-off otherwise holds to the built ones. `make rel15-picture` draws `doc/layout.png` from the final layout.
- `make check-cases-clocks check-cases-scan-enable check-cases-parasitics check-cases-clock-room` shows the clock, scan-enable and clock-room checks failing on a delayed copy of the final layout, on a corner's parasitics missing, empty or unscaled, and on the placed layout (a few minutes each, outside CI). `make check-cases-eco3` runs the cases of the 1.3 metal change.
- `make model` runs the Murphi models (Debian package `rumur`), outside CI.

Required tools: the sign-off command `signoff` (only SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD with OpenSTA, Yosys (with read_slang, for the rank proof), Verilator and KLayout with its Python module, and the IHP SG13G2 kit.

## Documents

The specification is `doc/specification.rst` with `doc/interface.rst` (ports and registers), `doc/physical.rst` (floorplan, clocking, budgets, grid) and `doc/test_logic.rst`; integration notes are in `doc/integration.rst`, the release note in `doc/release.rst`, the review record in `doc/design_review.rst`, and the runs in `runs/`.
