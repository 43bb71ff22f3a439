# tabouret-bcr

tabouret-bcr is the bus-cycle reconstruction and search engine of a logic-analyzer acquisition ASIC, one flat block (`tabouret_bcr`) in IHP SG13G2 at 130 MHz.
Four lanes take 128-bit transition records of up to four processor buses, rebuild their bus cycles (a pipelined in-order bus or a split-transaction bus with out-of-order data), compare each cycle with ten predicates a lane, raise trigger flags on the west edge and write the matching cycles in time order to a 512-entry record buffer that drains on the east edge.
It holds 18 two-port RAMs, an AHB-Lite register slave, full scan in 16 chains, a March C- self-test and an IEEE 1149.1 TAP.

**Release 1.2** (`doc/release.rst`) is the tape-out database: release 1.1's final layout with 146 clusters of spare cells (two reset scan flops, twelve gates, a delay cell, a buffer and five ties each) placed in free sites, so that a later fix can be made in the metal layers alone. Function, ports, pins, `ID` (0x02) and every placed cell of 1.1 are unchanged. `eco/spare_sites.py` plans the clusters by the data flow and by free room, and `eco/spares.tcl` places, ties and routes them with every cell of 1.1 locked (`runs/spare_cells.rst`, spare cells in `doc/physical.rst`).

- Closed for 1.2: one `make signoff` from a clean checkout of commit e94b8af beside the locked limits (release run signoff-12, 327 minutes) rebuilt 1.0, 1.1 and 1.2 byte for byte and gave SIGNOFF PASS for each, 1.2 with 31 checks, and passed every project step of the three but the two listed density checks; its figures equal those of the work-tree sign-off of layout eco2-8 (signoff-eco2-1, content of commit cd654ff), which gave SIGNOFF PASS with 31 checks passed and the lock compared, with the frozen table (ports, pins, pin order, outline, placement, clock tree and logic, the spare flops excepted by name) and the provision's goals met, and every project step of 1.2 passed: the own checks with the spare provision and the clock room, the view checks, the gate-level benches and equivalence with 1.1's patched RTL.
- Open: the release run took 327 minutes, more than the five hours set for it. Cell density by region at placement is over 0.70 in 1.0 (0.716) and with the spares of 1.2 (0.722) (`signoff/pending`, keys `check-density` and `eco2-check-density`). By the project's rule no release is therefore signed off in full.
- Listed: two surviving mutants (13 and 24) of the mutation check, which passes with 28 of 30 and 20 of 20 (`runs/mutant_survivors.rst`).

**Release 1.1** adds a trigger-only bit to each predicate (`PRED_CTRL` bit 1) as a functional ECO on 1.0's final layout, and was signed off from a clean checkout (signoff-10). **Release 1.0** carries the layout of route-13 (signoff-7). Their figures are in `doc/release.rst`.

![Routed layout: RAMs and the clock tree's routes](doc/layout.png)

The RTL is frozen (`runs/rtl_freeze.rst`), and the outline with it: die 3,973.92 x 2,044.98 um (8.127 mm2), core 3,953.76 x 1,976.94 um at 62% utilization.
Figures of release 1.2 below come from the sign-off signoff-eco2-1 and from the project's steps on the eco2-8 layout in the work tree, both on the content of commit cd654ff; the release run signoff-12 (commit e94b8af) gave the same layout and the same figures.

| Target | Specification | Release 1.2 | Run |
|---|---|---|---|
| Core clock 130 MHz, setup at slow with 5% OCV, all four modes | 7.692 ns | worst slack +0.176 ns | signoff-eco2-1 |
| Hold at slow, typical and fast, all modes | >= 0 | worst +0.025 ns (fast) | signoff-eco2-1 |
| Port registers within 0.5 ns of the mean clock arrival | 0.5 ns | 0.131 ns (clk_core, slow) | signoff-eco2-1 |
| Clock pin slew at typical | 150 ps | 142 ps | signoff-eco2-1 |
| Signal slew, capacitance, fanout | Liberty limits | met; worst slew 0.389 ns of 0.595 | signoff-eco2-1 |
| Clock insertion, every sink, mode and corner | <= 3.0 ns | 2.746 ns (shift, slow) | `make eco2-check-clocks`, eco2-8 |
| Clock skew over flops and latches | <= 0.6 ns | 0.395 ns (shift, slow), 0.270 ns (func, slow) | `make eco2-check-clocks`, eco2-8 |
| RAM clock pins against the mean of their capture flops | 0 to 0.6 ns ahead; aim 0.3 to 0.5 ns at slow | 0.058 to 0.530 ns slow, 0.026 to 0.255 ns fast; 60 of 72 in the aim | `make eco2-check-clocks`, eco2-8 |
| Hold cells | < 2% of cell area | 1.38% | `make eco2-check-hold`, eco2-8 |
| Cell density by region at placement | <= 70% | 72.2% with the spares in 1.0's placement (open) | `make eco2-check-density`, eco2-8 |
| Spare cells | every row point within 250 um of a cluster; about 1% of the cell area | 236.94 um; 146 clusters, 2,774 cells, 1.30% | `make eco2-check-spares`, eco2-8 |
| Clock room for a spare flop | a free-running leaf with room, slew under 150 ps at typical | 115 of 146 clusters (31 need a new leaf or a gated one) | `make eco2-check-clock-room`, eco2-8 |
| Cells | about 105,000 | 105,770 synthesized (1.0); 2,774 spares added, 0 removed, moved or resized; 1,317 nets rerouted | signoff-eco2-1 |
| Outline | frozen | unchanged (frozen outline, pins and pin order pass) | signoff-eco2-1 |
| Routing | Metal1 to Metal5, no overflow | 14.00 m of wire, none on TopMetal1 or TopMetal2, 0 router markers | signoff-eco2-1, eco2-8 |
| DRC, LVS, antennas | clean | clean | signoff-eco2-1 |
| Static IR drop | <= 1.6% | 0.53% (VSS) | signoff-eco2-1 |
| Supply current density | < 70% of the DC limit | busiest segment 52% of its DC limit at 1.25 times | `make eco2-check-power`, eco2-8 |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 shape in the GDS | `make eco2-check-topmetal2`, eco2-8 |
| Power, full-rate workload, typical |  | 138.3 mW | signoff-eco2-1 |
| Scan | 16 chains, longest <= 1.02 x shortest | 2,121 to 2,130 flops, ratio 1.0042; the 292 spare flops off the chains | `make eco2-check-scan`, eco2-8 |
| Scan-enable tree, untimed by the modes | settles within half the tester's 40 ns window | 11.020 ns at slow, slew 1.744 ns of 2.507 | `make eco2-check-scan-enable`, eco2-8 |
| Self-test, TAP and scan shift on the routed netlist | pass | pass; the cut chain found | `make eco2-gate`, eco2-8 |
| Hand-off views read back | GDS, LEF, Liberty, SDC and SPEF true to the layout | pass; LEF pins equal to 1.0's, models at most 1.0 ps optimistic against the flat block; the spare map beside the views | `make eco2-check-views`, eco2-8 |
| Equivalence of the final netlist with the RTL | equal | equal to 1.1's patched RTL | signoff-eco2-1, `make eco2-equiv` |
| Sustained accept rate | 1000 per mille | 1000 | signoff-eco2-1 |
| Trigger latency | <= 11 cycles | 9 cycles, asserted in every run | signoff-eco2-1 |
| Bench coverage and mutants | 90%, 85% and 70% | 100% of lines and branches, 28 of 30, 20 of 20 | signoff-eco2-1 |

## Use

- `make ci` is the test command: the Python model tests, the own checks on their small bad and good cases (`make ci-cases`), the sign-off bench with mutants and coverage of release 1.0 and, on the patched copy, of release 1.1 with its model tests, the bench with coverage of release 1.3 on its patched copy with its model tests (its mutants are left to `make signoff`), the flow through detailed routing with its bars (`scripts/check_route.py`, `scripts/check_floorplan.py`), the 1.1 edit on 1.0's final layout and the 1.2 spares on 1.1's, each held to the same routing bars and the spares to the provision check, the early constraint run on the placed layout, and equivalence of the routed netlist with the RTL. The 1.3 metal edit is left out: it waits for 1.2's layout and clock room and would take CI from about 33 to about 45 minutes.
- `make` builds the routed layout of 1.0, the edited layout of 1.1, the 1.2 layout with its spares and the 1.3 layout with its metal-only change, with the hand-off views of each (GDS, LEF, Liberty, netlist, SPEF, SDC, and for 1.2 and 1.3 the spare map) under `build/`, `build/eco1/`, `build/eco2/` and `build/eco3/`. Releases 1.1 to 1.3 are made from release 1.0 by the patches and the layout edits in `eco/` (`eco/eco.mk`, `eco/eco3.mk`), which leave the 1.0 sources and scripts as they are.
- `make signoff` signs off the newest release, 1.3, in full. It rebuilds the four layouts and runs the whole sign-off of 1.3 (`signoff/tabouret_bcr_eco3.toml`, at 8 jobs), and beside it the project's own checks of 1.3 (`make eco3-checks`), the mask-layer check against 1.2 (`make eco3-check-layers`), the checks of the hand-off views (`make eco3-check-views`), the gate-level benches (`make eco3-gate`) and equivalence with the patched RTL of 1.3 (`make eco3-equiv`). The final DEF, GDS and netlist of each earlier release must equal the digests of its release run in `signoff/release_digests.tsv` (steps `rebuilt-1.0`, `rebuilt-1.1` and `rebuilt-1.2`). A GDS is hashed with its write dates set to zero, since the writer stamps the time into every library and cell header. `SIGNOFF_RELEASES` names the releases signed off in full instead (`make signoff SIGNOFF_RELEASES="1.0 1.1 1.2 1.3"` for all four), each with its own steps as above (`make checks`, `make check-views`, `make gate` and `make equiv` for 1.0, the `eco1-` and `eco2-` targets for 1.1 and 1.2), and the sign-offs then run one after the other at 6 jobs each, as in the release run signoff-12, whose peak was 43,783 MB. Every step runs to its end and leaves its log in `build/signoff-steps/`, and the target fails naming each step that failed; an own check listed in `signoff/pending` is reported as open. It prints the machine's peak memory in use. It needs `HOME` set to a writable folder (an empty one serves) and stops at once without one, since the sign-off's layout-versus-schematic step runs magic, which crashes as it starts when `HOME` is unset (run signoff-9). `make renew-release-digests` writes the digest table from the layouts in `build/` after a release run, and `make check-cases-release-digests` shows the comparison failing on a changed GDS, a missing file and a missing row.
- `make renew-pin-order`, `make renew-scan-def`, `make eco1-renew-scan-def` and `make eco2-renew-scan-def` renew the committed pin order and the scan definitions of 1.0, 1.1 and 1.2, which sign-off otherwise holds to the built ones. `make picture` draws `doc/layout.png` from the final layout.
- `make check-cases-clocks check-cases-scan-enable check-cases-clock-room` shows the clock, scan-enable and clock-room checks failing on a delayed copy of the final layout and on the placed layout (a few minutes each, outside CI).
- `make model` runs the Murphi models (Debian package `rumur`), outside CI.

Required tools: the sign-off command `signoff` (only SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD with OpenSTA, Yosys, Verilator and KLayout with its Python module, and the IHP SG13G2 kit.

## Documents

The specification is `doc/specification.rst` with `doc/interface.rst` (ports and registers), `doc/physical.rst` (floorplan, clocking, budgets, grid) and `doc/test_logic.rst`; integration notes are in `doc/integration.rst`, the release note in `doc/release.rst`, the review record in `doc/design_review.rst`, and the runs in `runs/`.
