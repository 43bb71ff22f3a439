# tabouret-bcr

tabouret-bcr is the bus-cycle reconstruction and search engine of a logic-analyzer acquisition ASIC, one flat block (`tabouret_bcr`) in IHP SG13G2 at 130 MHz.
Four lanes take 128-bit transition records of up to four processor buses, rebuild their bus cycles (a pipelined in-order bus or a split-transaction bus with out-of-order data), compare each cycle with ten predicates a lane, raise trigger flags on the west edge and write the matching cycles in time order to a 512-entry record buffer that drains on the east edge.
It holds 18 two-port RAMs, an AHB-Lite register slave, full scan in 16 chains, a March C- self-test and an IEEE 1149.1 TAP.

**The design is signed off.** The whole sign-off run signoff-6 on the routed layout of route-13 (commit 731313c) gave SIGNOFF PASS with 29 checks passed and no open item (`runs/signoff_route13.rst`); `signoff/pending` is empty. Two of the project's own targets are still missed and listed below and in `runs/`: the RAM clock pins' advance on their capture flops, which a tree of buffers cannot hold at 0.3 to 0.5 ns at both the slow and the fast corner because the advance shrinks with cell delay (`runs/cts_ram_feed.rst`), and the 70% density bar in three lane thirds at placement.

![Routed layout: RAMs and the clock tree's routes](doc/layout.png)

The RTL is frozen (`runs/rtl_freeze.rst`), and the outline with it: die 3,973.92 x 2,044.98 um (8.127 mm2), core 3,953.76 x 1,976.94 um at 62% utilization.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock 130 MHz, setup at slow with 5% OCV, all four modes | 7.692 ns | worst slack +0.176 ns | signoff-6 (731313c) |
| Hold at slow, typical and fast, all modes | >= 0 | worst +0.025 ns (fast) | signoff-6 (731313c) |
| Port registers within 0.5 ns of the mean clock arrival | 0.5 ns | 0.113 ns (clk_core, slow) | signoff-6 (731313c) |
| Clock pin slew at typical | 150 ps | 109 ps | signoff-6 (731313c) |
| Signal slew, capacitance, fanout | Liberty limits | met; worst slew 0.389 ns of 0.595 | signoff-6 (731313c) |
| Clock insertion, every sink, mode and corner | <= 3.0 ns | 2.740 ns (shift, slow) | `make checks`, route-13 (731313c) |
| Clock skew over flops and latches | <= 0.6 ns | 0.377 ns (shift, slow), 0.271 ns (func, slow) | `make checks`, route-13 (731313c) |
| RAM clock pins ahead of their capture flops, every corner | 0.3 to 0.5 ns | 0.06 to 0.53 ns slow, 0.03 to 0.26 ns fast (open) | `make checks`, route-13 (731313c) |
| Hold cells | < 2% of cell area | 1.40% | `make checks`, route-13 (731313c) |
| Cell density by region at placement | <= 70% | up to 71.6% in three lane thirds (open; `runs/placement_density.rst`) | `make check-density`, route-13 (731313c) |
| Cells | about 105,000 | 105,770 synthesized at NPRED = 10 | signoff-6, `runs/synthesis_npred.rst` |
| Utilization | 62% at the floorplan | 62.1% at the floorplan, 68.4% routed | signoff-6 (731313c) |
| Routing | Metal1 to Metal5, no overflow | 13.8 m of wire, none on TopMetal1 or TopMetal2, 0 router markers | signoff-6 (731313c) |
| DRC, LVS, antennas | clean | clean (590 deck rules) | signoff-6 (731313c) |
| Static IR drop | <= 1.6% | 0.52% (VSS) | signoff-6 (731313c) |
| Supply current density | < 70% of the DC limit | 51%, with 25% margin on the current | `make check-power`, signoff-6 ir files |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 shape in the GDS | `make checks`, route-13 (731313c) |
| Power, full-rate workload, typical | | 137.9 mW | signoff-6 (731313c) |
| Scan | 16 chains, longest <= 1.02 x shortest | 2,121 to 2,122 flops, ratio 1.0005 | `make checks`, route-13 (731313c) |
| Self-test, TAP and scan shift on the routed netlist | pass | pass, and a chain cut by one flop is found | `make gate`, route-13 (731313c) |
| Equivalence of the final netlist with the RTL | equal | equal | signoff-6 (731313c); `make ci` proves the routed netlist |
| Sustained accept rate | 1000 per mille | 1000 | bench workload run, signoff-6 |
| Trigger latency | <= 11 cycles | 9 cycles, asserted in every run | bench, signoff-6 |
| Bench coverage and mutants | 90%, 85% and 70% | 100% of lines and branches, 28 of 30, 19 of 20; the surviving mutants are in `runs/mutant_survivors.rst` | signoff-6 (731313c) |

## Use

- `make ci` is the test command: the Python model tests, the sign-off bench with mutants and coverage, the flow through detailed routing with its bars (`scripts/check_route.py`, `scripts/check_floorplan.py`), the early constraint run on the placed layout, and equivalence of the routed netlist with the RTL.
- `make` builds the routed layout and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/`; `make signoff` rebuilds them and runs the whole sign-off, the project's own checks (`make checks`), the gate-level benches (`make gate`) and equivalence. `make picture` draws `doc/layout.png` from the final layout.
- `make model` runs the Murphi models (Debian package `rumur`), outside CI.

Required tools: the sign-off command `signoff` (only SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD, Yosys, Verilator and KLayout, and the IHP SG13G2 kit.

## Documents

The specification is `doc/specification.rst` with `doc/interface.rst` (ports and registers), `doc/physical.rst` (floorplan, clocking, budgets, grid) and `doc/test_logic.rst`; integration notes are in `doc/integration.rst`, the review record in `doc/design_review.rst`, and the runs in `runs/`.
