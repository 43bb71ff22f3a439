# tabouret-bcr

tabouret-bcr is the bus-cycle reconstruction and search engine of a logic-analyzer acquisition ASIC, one flat block (`tabouret_bcr`) in IHP SG13G2 at 130 MHz.
Four lanes take 128-bit transition records of up to four processor buses, rebuild their bus cycles (a pipelined in-order bus or a split-transaction bus with out-of-order data), compare each cycle with ten predicates a lane, raise trigger flags on the west edge and write the matching cycles in time order to a 512-entry record buffer that drains on the east edge.
It holds 18 two-port RAMs, an AHB-Lite register slave, full scan in 16 chains, a March C- self-test and an IEEE 1149.1 TAP.

**Release 1.4** (`doc/release.rst`) mends two faults of the merge. A lane disabled in traffic no longer lets a later record of another lane be written before its own earlier ones, since its watermark stays in force until it holds no record, and records whose times stand more than 2^31 ticks apart, which source rule 3 rules out, are written at the latest once the lanes are disabled, since the merge ranks its candidates in a total order. The clock and scan-enable checks now read each corner's parasitics, scaled as the sign-off and the hand-off views scale them. The block is laid out afresh from the patched RTL of 1.4 by the flow of release 1.0 inside the frozen outline, and the spare cells of release 1.2 are added to its final layout (`eco/release_1.4.mk`, run record Release 1.4). Its registers, `ID` (0x03) and IDCODE (0x20BC2001) read as in 1.3, although its scan chains differ.

- Signed off in the release run signoff-16: `make signoff` on a clean checkout of commit 03227d2 beside the locked limits, with `HOME` set to an empty folder, rebuilt the layout (equal to rel14-2 of the work tree byte for byte) and gave SIGNOFF PASS with 31 checks, the lock compared, the frozen table of the spare stage kept and its goals met. Every project step passed (own checks, hand-off views, gate-level benches, equivalence) but the listed density check. It took 113 minutes, with 44,515 MB of memory in use at the peak.
- Open: cell density by region at placement stays over 0.70 in two lane thirds (`signoff/pending`, `rel14-check-density`), so by the project's rule the release is not signed off in full. Mutants 13, 24 and 106 survive (`runs/mutant_survivors.rst`). IDCODE and `ID` do not tell 1.4 from 1.3, whose chains differ (Design review, F3).

**Releases 1.0 to 1.3** came before. Release 1.3 added `STATUS` bit 5 and the version codes as a metal-only change on 1.2, the tape-out database that carried spare cells on release 1.1's layout, which was a functional ECO on release 1.0 (route-13). Their layouts were made by the ECO and metal-only scripts in `eco/` (`eco/eco.mk`, `eco/eco3.mk`), which the 1.4 layout no longer needs. They stay in the tree, outside `make`, `make ci` and the default `make signoff`, and run as they did at commit b1da44a, whose README and `doc/release.rst` give their figures.

![Routed layout of release 1.4: RAMs and the clock tree's routes](doc/layout.png)

The RTL of release 1.0 is frozen (`runs/rtl_freeze.rst`), and the outline with it: die 3,973.92 x 2,044.98 um (8.127 mm2), core 3,953.76 x 1,976.94 um, at 62.3% utilization in release 1.4.
Figures below come from the release run signoff-16 (`make signoff` on a clean checkout of commit 03227d2 beside the locked limits), whose layout equals rel14-2 of the work tree.

| Target | Specification | Release 1.4 | Run |
|---|---|---|---|
| Core clock 130 MHz, setup at slow with 5% OCV, all four modes | 7.692 ns | worst slack +0.267 ns (func at slow, a lane clear into a lane 3 protocol register) | signoff-16 |
| Hold at slow, typical and fast, all modes | >= 0 | worst +0.029 ns (fast) | signoff-16 |
| Port registers within 0.5 ns of the mean clock arrival | 0.5 ns | 0.110 ns (clk_core, typical), 0.105 ns at slow | signoff-16 |
| Clock pin slew at typical | 150 ps | 92.3 ps | signoff-16 |
| Signal slew, capacitance, fanout | Liberty limits | met; worst slew 0.466 ns of 0.595 (a RAM data input) | signoff-16 |
| Clock insertion, every sink, mode and corner, on each corner's parasitics | <= 3.0 ns | 2.252 ns (slow), 1.468 ns (typical), 1.036 ns (fast), the same in every mode | `make rel14-check-clocks`, signoff-16 |
| Clock skew over flops and latches | <= 0.6 ns | 0.284 ns (slow), 0.217 ns (typical), 0.204 ns (fast) | `make rel14-check-clocks`, signoff-16 |
| RAM clock pins against the mean of their capture flops | 0 to 0.6 ns ahead; aim 0.3 to 0.5 ns at slow | 0.333 to 0.541 ns slow, 0.063 to 0.219 ns fast; 60 of 72 in the aim | `make rel14-check-clocks`, signoff-16 |
| Hold cells | < 2% of cell area | 1.41% | `make rel14-check-hold`, signoff-16 |
| Cell density by region at placement | <= 70% | 72.9% (lane 3 start time) and 71.2% (lane 1 address) with the spares (open) | `make rel14-check-density`, signoff-16 |
| Spare cells | unused ones tied, within 250 um of every row point | 138 clusters, 2,622 cells, reach 235.38 um, 1.22% of the cell area | `make rel14-check-spares`, signoff-16 |
| Clock room for a spare flop | a free-running leaf with room, slew under 150 ps at typical | every one of the 138 clusters, 148.6 ps at the worst with one more flop | `make rel14-check-clock-room`, signoff-16 |
| Cells | about 105,000 | 106,720 synthesized, 2,622 spares added | rel14-2 |
| Outline | frozen | unchanged (outline, pins and pin order held to 1.0's) | signoff-16 |
| Routing | Metal1 to Metal5, no overflow | 13.53 m of wire, none above Metal5, 0 router markers | signoff-16 |
| DRC, LVS, antennas | clean | clean (590 rules), LVS of 800,631 instances clean, no antenna fault | signoff-16 |
| Static IR drop | <= 1.6% | 0.53% (VSS), 0.49% (VDD) | signoff-16 |
| Supply current density | < 70% of the DC limit | busiest segment 57% of its DC limit at 1.25 times (VDD) | `make rel14-check-power`, signoff-16 |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 shape in the GDS | `make rel14-check-topmetal2`, signoff-16 |
| Power, full-rate workload, typical |  | 138.7 mW | signoff-16 |
| Scan | 16 chains, longest <= 1.02 x shortest | 2,126 to 2,127 flops, ratio 1.0005, 276 spare flops off the chains | `make rel14-check-scan`, signoff-16 |
| Scan-enable tree, untimed by the modes, on each corner's parasitics | settles within half the tester's 40 ns window | 8.800 ns at slow, slew 1.807 ns of 2.507 | `make rel14-check-scan-enable`, signoff-16 |
| TAP (IDCODE 0x20BC2001), self-test, scan shift and STATUS bit 5 on the routed netlist | pass | pass; the cut chain found | `make rel14-gate`, signoff-16 |
| Hand-off views read back | GDS, LEF, Liberty, SDC and SPEF true to the layout | pass: GDS, LEF with the pins of the pin order, SDC and SPEF within 2.5 ps of the sign-off slack, timing models within +1.8 and -8.6 ps of the flat block | `make rel14-check-views`, signoff-16 |
| Equivalence of the final netlist with the RTL | equal | equal to 1.4's patched RTL | `make rel14-equiv`, signoff-16 |
| Sustained accept rate | 1000 per mille | 1000 | signoff-16 |
| Trigger latency | <= 11 cycles | 9 cycles, asserted in every run | signoff-16 |
| Bench coverage and mutants | 90%, 85% and 70% | 100% of lines and branches, 28 of 30 and 19 of 20 | signoff-16 |

## Use

- `make ci` is the test command: the model tests of the patched copy of 1.4, the own checks on their small bad and good cases (`make ci-cases`), the sign-off bench with mutants and coverage on the patched copy, the flow of 1.4 through detailed routing with its bars (`scripts/check_route.py`, `scripts/check_floorplan.py`) and the spares added to its final layout, held to the same routing bars and to the provision check, the early constraint run on the placed layout, and equivalence of the routed netlist with the patched RTL.
- `make` builds the layout of release 1.4 with its hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC and the spare map) under `build/rel14/`. The patches of 1.1, 1.3 and 1.4 in `eco/` are applied to a copy of the frozen sources (`build/rel14/src`), and the flow's stages run on it in `build/rel14/flow/`.
- `make signoff` rebuilds that layout and runs its whole sign-off (`signoff/tabouret_bcr_rel14.toml`, at 6 jobs), and after it the project's own checks (`make rel14-checks`), the checks of the hand-off views (`make rel14-check-views`), the gate-level benches (`make rel14-gate`) and equivalence with the patched RTL (`make rel14-equiv`). `SIGNOFF_RELEASES` names the releases signed off in full, each with its own steps as at commit b1da44a (`make signoff SIGNOFF_RELEASES="1.3 1.4"`), and `SIGNOFF_REBUILT` holds releases 1.0 to 1.2 to the digests of their release runs in `signoff/release_digests.tsv`. Every sign-off runs at 6 jobs with nothing beside it but one step: at 8 jobs with a step beside it, and at 4 jobs with an equivalence proof and five clock checks beside it, the machine ran out of memory (signoff-14, signoff-rel14-1). Every step runs to its end and leaves its log in `build/signoff-steps/`, and the target fails naming each step that failed; an own check listed in `signoff/pending` is reported as open. It prints the machine's peak memory in use. It needs `HOME` set to a writable folder (an empty one serves) and stops at once without one, since the sign-off's layout-versus-schematic step runs magic, which crashes as it starts when `HOME` is unset (run signoff-9).
- `make renew-pin-order` and `make rel14-renew-scan-def` renew the committed pin order and the scan definition of 1.4, which sign-off otherwise holds to the built ones. `make rel14-picture` draws `doc/layout.png` from the final layout.
- `make check-cases-clocks check-cases-scan-enable check-cases-parasitics check-cases-clock-room` shows the clock, scan-enable and clock-room checks failing on a delayed copy of the final layout, on a corner's parasitics missing, empty or unscaled, and on the placed layout (a few minutes each, outside CI). `make check-cases-eco3` runs the cases of the 1.3 metal change.
- `make model` runs the Murphi models (Debian package `rumur`), outside CI.

Required tools: the sign-off command `signoff` (only SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD with OpenSTA, Yosys, Verilator and KLayout with its Python module, and the IHP SG13G2 kit.

## Documents

The specification is `doc/specification.rst` with `doc/interface.rst` (ports and registers), `doc/physical.rst` (floorplan, clocking, budgets, grid) and `doc/test_logic.rst`; integration notes are in `doc/integration.rst`, the release note in `doc/release.rst`, the review record in `doc/design_review.rst`, and the runs in `runs/`.
