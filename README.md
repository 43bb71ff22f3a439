# tabouret-bcr

tabouret-bcr is the bus-cycle reconstruction and search engine of a logic-analyzer acquisition ASIC, one flat block (`tabouret_bcr`) in IHP SG13G2 at 130 MHz.
Four lanes take 128-bit transition records of up to four processor buses, rebuild their bus cycles (a pipelined in-order bus or a split-transaction bus with out-of-order data), compare each cycle with ten predicates a lane, raise trigger flags on the west edge and write the matching cycles in time order to a 512-entry record buffer that drains on the east edge.
It holds 18 two-port RAMs, an AHB-Lite register slave, full scan in 16 chains, a March C- self-test and an IEEE 1149.1 TAP.

**Release 1.3** (`doc/release.rst`) adds `STATUS` bit 5 (buffer was full, write 1 to clear), reads version 0x03 in `ID` and IDCODE 0x20BC2001, and is made on release 1.2's final layout in the metal layers alone: every cell of 1.2, fill included, stands where it stood, thirteen of its spare cells take the new logic, and only Metal2 to Metal5 and Via1 to Via4 change. `eco/metal_plan.py` finds each net of the change by its function and takes the nearest spares, and `eco/metal.tcl` rewires and routes them (`runs/metal_change.rst`, Release 1.3 as made in `doc/physical.rst`).

- Closed for 1.3 in the work tree: the whole sign-off of layout eco3-6 (signoff-eco3-1) passed 31 checks with the lock compared and the frozen table (ports, pins, pin order, outline, placement, `base_layers`, clock tree, netlist and logic, the used spares and rewired registers excepted by name) and the metal-only goals met, and failed only its record, which needs the first run with `--record`. The kept layout eco3-7 differs from it only where the clear reads the STATUS decode, and its sign-off of slack and the frozen table (signoff-eco3-2) passed with setup +0.133 ns and hold +0.025 ns. Every project step of 1.3 passed on eco3-7 but the listed density check and the view check, which compares with the sign-off timing of eco3-6.
- Open: no sign-off of 1.3 has yet passed from a clean checkout. The release run signoff-14 (commit 49f42be) rebuilt 1.0, 1.1 and 1.2 to their digests and eco3-7 byte for byte, and passed every own step of 1.3 it reached, but its sign-off, at 8 jobs beside the steps, ran out of memory after 36 minutes with 15 checks passed; `make signoff` now runs it at 6 jobs. Density stays over 0.70 (`signoff/pending`, `eco3-check-density`). The new flop's leaf delays its other flops by up to 0.08 ns, so a lane 2 register read is now the worst setup path at +0.133 ns, below the 0.5 ns asked of a changed path. By the project's rule no release is therefore signed off in full.
- Listed: surviving mutants 24 and 109 of the mutation check, which passes with 29 of 30 and 19 of 20 (`runs/mutant_survivors.rst`).

**Release 1.2** is the tape-out database: release 1.1's final layout with 146 clusters of spare cells, signed off from a clean checkout (signoff-12). **Release 1.1** adds a trigger-only bit to each predicate (`PRED_CTRL` bit 1) as a functional ECO on 1.0's final layout (signoff-10). **Release 1.0** carries the layout of route-13 (signoff-7). Their figures are in `doc/release.rst`.

![Routed layout: RAMs and the clock tree's routes](doc/layout.png)

The RTL is frozen (`runs/rtl_freeze.rst`), and the outline with it: die 3,973.92 x 2,044.98 um (8.127 mm2), core 3,953.76 x 1,976.94 um at 62% utilization.
Figures of release 1.3 below come from the work-tree sign-offs signoff-eco3-1 (layout eco3-6) and signoff-eco3-2 (layout eco3-7, slack, frozen table and goals) and from the project's steps on eco3-7, which equals the 1.3 layout of commit 49f42be byte for byte (release run signoff-14).

| Target | Specification | Release 1.3 | Run |
|---|---|---|---|
| Core clock 130 MHz, setup at slow with 5% OCV, all four modes | 7.692 ns | worst slack +0.133 ns (a lane 2 register read from the new flop's leaf) | signoff-eco3-2 |
| Hold at slow, typical and fast, all modes | >= 0, and no lower than 1.2's +0.025 ns | worst +0.025 ns (fast) | signoff-eco3-2 |
| New and rewired paths | >= 0.5 ns of setup at slow | +1.276 ns at the least; hold +0.148 ns at fast | signoff-eco3-2 |
| Port registers within 0.5 ns of the mean clock arrival | 0.5 ns | 0.142 ns (clk_core, slow) | signoff-eco3-1 |
| Clock pin slew at typical | 150 ps | 142 ps; the new flop's leaf 113.1 ps (105.5 ps foretold) | signoff-eco3-1; `make eco3-check-clock-room`, eco3-7 |
| Signal slew, capacitance, fanout | Liberty limits | met; worst slew 0.389 ns of 0.595 | signoff-eco3-1 |
| Clock insertion, every sink, mode and corner | <= 3.0 ns | 2.754 ns (shift, slow) | `make eco3-check-clocks`, eco3-7 |
| Clock skew over flops and latches | <= 0.6 ns | 0.402 ns (shift, slow), 0.306 ns (func, slow) | `make eco3-check-clocks`, eco3-7 |
| RAM clock pins against the mean of their capture flops | 0 to 0.6 ns ahead; aim 0.3 to 0.5 ns at slow | 0.058 to 0.530 ns slow, 0.026 to 0.255 ns fast; 60 of 72 in the aim | `make eco3-check-clocks`, eco3-7 |
| Hold cells | < 2% of cell area | 1.38% | `make eco3-check-hold`, eco3-7 |
| Cell density by region at placement | <= 70% | 72.2%, 1.2's placement unchanged (open) | `make eco3-check-density`, eco3-7 |
| A metal-only change | no cell added, removed, moved or resized; only metal and via layers | 0, 0, 0, 0; 154 nets rerouted; Metal2 to Metal5 and Via1 to Via4 changed | signoff-eco3-2; `make eco3-check-layers`, eco3-7 |
| Spare cells | unused ones tied, within 250 um of every row point | 13 used, 2,761 tied, reach 236.94 um, 1.30% | `make eco3-check-spares`, eco3-7 |
| Clock room for a spare flop | a free-running leaf with room, slew under 150 ps at typical | 115 of 146 clusters | `make eco3-check-clock-room`, eco3-7 |
| Cells | about 105,000 | 105,770 synthesized (1.0); 2,774 spares of 1.2, 13 of them used | signoff-eco3-1 |
| Outline | frozen | unchanged (frozen outline, pins and pin order pass) | signoff-eco3-2 |
| Routing | Metal1 to Metal5, no overflow | 14.00 m of wire, none on TopMetal1 or TopMetal2, 0 router markers | signoff-eco3-1, eco3-7 |
| DRC, LVS, antennas | clean | clean | signoff-eco3-1 |
| Static IR drop | <= 1.6% | 0.53% (VSS) | signoff-eco3-1 |
| Supply current density | < 70% of the DC limit | busiest segment 52% of its DC limit at 1.25 times | `make eco3-check-power`, eco3-7 with signoff-eco3-1's drop |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 shape in the GDS | `make eco3-check-topmetal2`, eco3-7 |
| Power, full-rate workload, typical |  | 138.3 mW | signoff-eco3-1 |
| Scan | 16 chains, longest <= 1.02 x shortest | 2,121 to 2,130 flops, ratio 1.0042; the new flop on chain 12, 291 spare flops off the chains | `make eco3-check-scan`, eco3-7 |
| Scan-enable tree, untimed by the modes | settles within half the tester's 40 ns window | 11.021 ns at slow, slew 1.744 ns of 2.507 | `make eco3-check-scan-enable`, eco3-7 |
| TAP (IDCODE 0x20BC2001), self-test, scan shift and STATUS bit 5 on the routed netlist | pass | pass; the cut chain found | `make eco3-gate`, eco3-7 |
| Hand-off views read back | GDS, LEF, Liberty, SDC and SPEF true to the layout | LEF pins equal to 1.0's (eco3-6); on eco3-7 the slow timing rows wait for a whole sign-off of it (open) | `make eco3-check-views`, eco3-7 |
| Equivalence of the final netlist with the RTL | equal | equal to 1.3's patched RTL | `make eco3-equiv`, eco3-7; signoff-14 |
| Sustained accept rate | 1000 per mille | 1000 | signoff-eco3-1 |
| Trigger latency | <= 11 cycles | 9 cycles, asserted in every run | signoff-eco3-1 |
| Bench coverage and mutants | 90%, 85% and 70% | 100% of lines and branches, 29 of 30, 19 of 20 | signoff-eco3-1 |

## Use

- `make ci` is the test command: the Python model tests, the own checks on their small bad and good cases (`make ci-cases`), the sign-off bench with mutants and coverage of release 1.0 and, on the patched copy, of release 1.1 with its model tests, the bench with coverage of release 1.3 on its patched copy with its model tests (its mutants are left to `make signoff`), the flow through detailed routing with its bars (`scripts/check_route.py`, `scripts/check_floorplan.py`), the 1.1 edit on 1.0's final layout and the 1.2 spares on 1.1's, each held to the same routing bars and the spares to the provision check, the early constraint run on the placed layout, and equivalence of the routed netlist with the RTL. The 1.3 metal edit is left out: it waits for 1.2's layout and clock room and would take CI from about 33 to about 45 minutes.
- `make` builds the routed layout of 1.0, the edited layout of 1.1, the 1.2 layout with its spares and the 1.3 layout with its metal-only change, with the hand-off views of each (GDS, LEF, Liberty, netlist, SPEF, SDC, and for 1.2 and 1.3 the spare map) under `build/`, `build/eco1/`, `build/eco2/` and `build/eco3/`. Releases 1.1 to 1.3 are made from release 1.0 by the patches and the layout edits in `eco/` (`eco/eco.mk`, `eco/eco3.mk`), which leave the 1.0 sources and scripts as they are.
- `make signoff` signs off the newest release, 1.3, in full. It rebuilds the four layouts and runs the whole sign-off of 1.3 (`signoff/tabouret_bcr_eco3.toml`, at 6 jobs), and beside it the project's own checks of 1.3 (`make eco3-checks`), the mask-layer check against 1.2 (`make eco3-check-layers`), the checks of the hand-off views (`make eco3-check-views`), the gate-level benches (`make eco3-gate`) and equivalence with the patched RTL of 1.3 (`make eco3-equiv`). The final DEF, GDS and netlist of each earlier release must equal the digests of its release run in `signoff/release_digests.tsv` (steps `rebuilt-1.0`, `rebuilt-1.1` and `rebuilt-1.2`). A GDS is hashed with its write dates set to zero, since the writer stamps the time into every library and cell header. `SIGNOFF_RELEASES` names the releases signed off in full instead (`make signoff SIGNOFF_RELEASES="1.0 1.1 1.2 1.3"` for all four), each with its own steps as above (`make checks`, `make check-views`, `make gate` and `make equiv` for 1.0, the `eco1-` and `eco2-` targets for 1.1 and 1.2), and the sign-offs then run one after the other. Every sign-off runs at 6 jobs, as in the release run signoff-12, whose peak was 43,783 MB; at 8 jobs with one step beside it the machine ran out of memory (signoff-14). Every step runs to its end and leaves its log in `build/signoff-steps/`, and the target fails naming each step that failed; an own check listed in `signoff/pending` is reported as open. It prints the machine's peak memory in use. It needs `HOME` set to a writable folder (an empty one serves) and stops at once without one, since the sign-off's layout-versus-schematic step runs magic, which crashes as it starts when `HOME` is unset (run signoff-9). `make renew-release-digests` writes the digest table from the layouts in `build/` after a release run, and `make check-cases-release-digests` shows the comparison failing on a changed GDS, a missing file and a missing row.
- `make renew-pin-order`, `make renew-scan-def`, `make eco1-renew-scan-def` and `make eco2-renew-scan-def` renew the committed pin order and the scan definitions of 1.0, 1.1 and 1.2, which sign-off otherwise holds to the built ones. `make picture` draws `doc/layout.png` from the final layout.
- `make check-cases-clocks check-cases-scan-enable check-cases-clock-room` shows the clock, scan-enable and clock-room checks failing on a delayed copy of the final layout and on the placed layout (a few minutes each, outside CI).
- `make model` runs the Murphi models (Debian package `rumur`), outside CI.

Required tools: the sign-off command `signoff` (only SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD with OpenSTA, Yosys, Verilator and KLayout with its Python module, and the IHP SG13G2 kit.

## Documents

The specification is `doc/specification.rst` with `doc/interface.rst` (ports and registers), `doc/physical.rst` (floorplan, clocking, budgets, grid) and `doc/test_logic.rst`; integration notes are in `doc/integration.rst`, the release note in `doc/release.rst`, the review record in `doc/design_review.rst`, and the runs in `runs/`.
