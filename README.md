# tabouret-bcr

tabouret-bcr is the bus-cycle reconstruction and search engine of a logic-analyzer acquisition ASIC, one flat block (`tabouret_bcr`) in IHP SG13G2 at 130 MHz.
Four lanes take 128-bit transition records of up to four processor buses, rebuild their bus cycles (a pipelined in-order bus or a split-transaction bus with out-of-order data), compare each cycle with ten predicates a lane, raise trigger flags on the west edge and write the matching cycles in time order to a 512-entry record buffer that drains on the east edge.
It holds 18 two-port RAMs, an AHB-Lite register slave, full scan in 16 chains, a March C- self-test and an IEEE 1149.1 TAP.

**Release 1.0** (`doc/release.rst`) carries the layout of route-13. One `make signoff` on a clean checkout of commit d4219c3 (run signoff-7, 96 minutes, `runs/signoff_release.rst`) gave SIGNOFF PASS from the sign-off command, with 30 checks passed and the outline goal met, and every step after it passed except one of the project's own checks:

- Closed: setup and hold in all four modes at every corner, the clock insertion, skew and RAM clock bounds, hold cells, scan chains, the scan-enable tree, IR drop and current density, TopMetal2, the hand-off views read back, the gate-level TAP, self-test and scan benches, and equivalence with the RTL.
- Open: cell density by region at placement, 0.716 in the lane 1 address third against 0.70 (`signoff/pending`, key `check-density`; `runs/placement_density.rst`). By the project's rule the design is therefore not signed off in full.
- Listed: three surviving mutants (13, 24 and 109) of the mutation check, which passes with 28 of 30 and 19 of 20 caught (`runs/mutant_survivors.rst`).

![Routed layout: RAMs and the clock tree's routes](doc/layout.png)

The RTL is frozen (`runs/rtl_freeze.rst`), and the outline with it: die 3,973.92 x 2,044.98 um (8.127 mm2), core 3,953.76 x 1,976.94 um at 62% utilization.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock 130 MHz, setup at slow with 5% OCV, all four modes | 7.692 ns | worst slack +0.176 ns | signoff-7 (d4219c3) |
| Hold at slow, typical and fast, all modes | >= 0 | worst +0.025 ns (fast) | signoff-7 (d4219c3) |
| Port registers within 0.5 ns of the mean clock arrival | 0.5 ns | 0.113 ns (clk_core, slow) | signoff-7 (d4219c3) |
| Clock pin slew at typical | 150 ps | 109 ps | signoff-7 (d4219c3) |
| Signal slew, capacitance, fanout | Liberty limits | met; worst slew 0.389 ns of 0.595 | signoff-7 (d4219c3) |
| Clock insertion, every sink, mode and corner | <= 3.0 ns | 2.740 ns (shift, slow) | `make check-clocks`, signoff-7 (d4219c3) |
| Clock skew over flops and latches | <= 0.6 ns | 0.377 ns (shift, slow), 0.271 ns (func, slow) | `make check-clocks`, signoff-7 (d4219c3) |
| RAM clock pins against the mean of their capture flops, every mode and corner | 0 to 0.6 ns ahead; aim 0.3 to 0.5 ns at slow | 0.058 to 0.530 ns slow, 0.026 to 0.255 ns fast; 60 of 72 pins in the aim | `make check-clocks`, signoff-7 (d4219c3) |
| Hold cells | < 2% of cell area | 1.40% | `make check-hold`, signoff-7 (d4219c3) |
| Cell density by region at placement | <= 70% | up to 71.6% in three lane thirds (open) | `make check-density`, signoff-7 (d4219c3) |
| Cells | about 105,000 | 105,770 synthesized at NPRED = 10 | signoff-7, `runs/synthesis_npred.rst` |
| Outline | about twice as wide as tall, 62% utilization, frozen | die 3,973.92 x 2,044.98 um (8,126,600 um2), 62.1% at the floorplan, 68.4% routed | signoff-7 (d4219c3) |
| Routing | Metal1 to Metal5, no overflow | 13.8 m of wire, none on TopMetal1 or TopMetal2, 0 router markers | signoff-7 (d4219c3) |
| DRC, LVS, antennas | clean | clean (590 deck rules) | signoff-7 (d4219c3) |
| Static IR drop | <= 1.6% | 0.52% (VSS) | signoff-7 (d4219c3) |
| Supply current density | < 70% of the DC limit | 51%, with 25% margin on the current | `make check-power`, signoff-7 (d4219c3) |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 shape in the GDS | `make check-topmetal2`, signoff-7 (d4219c3) |
| Power, full-rate workload, typical | | 137.9 mW | signoff-7 (d4219c3) |
| Scan | 16 chains, longest <= 1.02 x shortest | 2,121 to 2,122 flops, ratio 1.0005 | `make check-scan`, signoff-7 (d4219c3) |
| Scan-enable tree, untimed by the modes | settles within half the tester's 40 ns window | 10.919 ns at slow, slew 1.741 ns of 2.507 | `make check-scan-enable`, signoff-7 (d4219c3) |
| Self-test, TAP and scan shift on the routed netlist | pass | pass, with `tck` still during shift; a chain cut by one flop is found | `make gate`, signoff-7 (d4219c3) |
| Hand-off views read back | GDS, LEF, Liberty, SDC and SPEF true to the layout | pass; models 1.4 ps optimistic at most, SDC and SPEF within 0.8 ps of sign-off | `make check-views`, signoff-7 (d4219c3) |
| Equivalence of the final netlist with the RTL | equal | equal | signoff-7 (d4219c3) |
| Sustained accept rate | 1000 per mille | 1000 | bench workload run, signoff-7 |
| Trigger latency | <= 11 cycles | 9 cycles, asserted in every run | bench, signoff-7 |
| Bench coverage and mutants | 90%, 85% and 70% | 100% of lines and branches, 28 of 30, 19 of 20; the surviving mutants are in `runs/mutant_survivors.rst` | signoff-7 (d4219c3) |

## Use

- `make ci` is the test command: the Python model tests, the own checks on their small bad and good cases (`make ci-cases`), the sign-off bench with mutants and coverage, the flow through detailed routing with its bars (`scripts/check_route.py`, `scripts/check_floorplan.py`), the early constraint run on the placed layout, and equivalence of the routed netlist with the RTL.
- `make` builds the routed layout and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/`.
- `make signoff` rebuilds them and runs the whole sign-off, then each of the project's own checks (`make checks`), the checks of the hand-off views (`make check-views`), the gate-level benches (`make gate`) and equivalence. Every step runs to its end, and the target fails naming each step that failed; an own check listed in `signoff/pending` is reported as open.
- `make renew-pin-order` and `make renew-scan-def` renew the committed pin order and scan definition, which sign-off otherwise holds to the built ones. `make picture` draws `doc/layout.png` from the final layout.
- `make check-cases-clocks check-cases-scan-enable` shows the clock and scan-enable checks failing on a delayed copy of the final layout (about three minutes, outside CI).
- `make model` runs the Murphi models (Debian package `rumur`), outside CI.

Required tools: the sign-off command `signoff` (only SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD with OpenSTA, Yosys, Verilator and KLayout with its Python module, and the IHP SG13G2 kit.

## Documents

The specification is `doc/specification.rst` with `doc/interface.rst` (ports and registers), `doc/physical.rst` (floorplan, clocking, budgets, grid) and `doc/test_logic.rst`; integration notes are in `doc/integration.rst`, the release note in `doc/release.rst`, the review record in `doc/design_review.rst`, and the runs in `runs/`.
