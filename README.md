# tabouret-bcr

tabouret-bcr is the bus-cycle reconstruction and search engine of a logic-analyzer acquisition ASIC, one flat block (`tabouret_bcr`) in IHP SG13G2 at 130 MHz.
Four lanes take 128-bit transition records of up to four processor buses, rebuild their bus cycles (a pipelined in-order bus or a split-transaction bus with out-of-order data), compare each cycle with ten predicates a lane, raise trigger flags on the west edge and write the matching cycles in time order to a 512-entry record buffer that drains on the east edge.
It holds 18 two-port RAMs, an AHB-Lite register slave, full scan in 16 chains, a March C- self-test and an IEEE 1149.1 TAP.

**Release 1.1** (`doc/release.rst`) is release 1.0 with a trigger-only bit in each predicate (`PRED_CTRL` bit 1): its matches raise their flags and count in `HITS` but store no record, so a trigger on a frequent bus event costs nothing at the record output, and `ID` reads version 0x02. It is made as a functional ECO on release 1.0's final layout (`eco/`, `runs/eco_trigger_only.rst`): a patch of a copy of the frozen RTL and bench, and a scripted edit of 1.0's routed database that adds 40 scan flops and their logic and keeps the outline, pins and every placed cell of 1.0.

- Closed for 1.1: one `make signoff` on a clean checkout of commit f2f4b14 beside the locked limits (run signoff-10, `runs/eco_trigger_only.rst`) gave SIGNOFF PASS with 31 checks passed (the lock compared too), with the frozen table (ports, pins, pin order, outline, placement, clock tree) and the patch's goals met (601 added, 18 removed, 0 moved, 0 resized; 2074 nets rerouted), and every 1.1 step after it passed: the own checks, the view checks (LEF pins equal to 1.0's), the gate-level benches and equivalence with the patched RTL. Its figures equal those of the work-tree sign-off of eco1-8 (signoff-eco1-2).
- Open, as in 1.0: cell density by region at placement, 0.716 in the lane 1 address third against 0.70 (`signoff/pending`, key `check-density`; `runs/placement_density.rst`). By the project's rule neither release is therefore signed off in full.
- Listed: two surviving mutants (13 and 24) of the mutation check, which passes with 28 of 30 and 20 of 20 caught in 1.1 (`runs/mutant_survivors.rst`).

**Release 1.0** carries the layout of route-13. One `make signoff` on a clean checkout of commit d4219c3 (run signoff-7, 96 minutes, `runs/signoff_release.rst`) gave SIGNOFF PASS from the sign-off command with 30 checks passed, and every step after it passed except `check-density`. The clean checkouts of 796824a (signoff-8) and f2f4b14 (signoff-10, beside the locked limits, which it compared) rebuilt it exactly with the same result.

![Routed layout: RAMs and the clock tree's routes](doc/layout.png)

The RTL is frozen (`runs/rtl_freeze.rst`), and the outline with it: die 3,973.92 x 2,044.98 um (8.127 mm2), core 3,953.76 x 1,976.94 um at 62% utilization.

| Target | Specification | Release 1.0 | Release 1.1 | Runs (commit) |
|---|---|---|---|---|
| Core clock 130 MHz, setup at slow with 5% OCV, all four modes | 7.692 ns | worst slack +0.176 ns | worst slack +0.176 ns | 1.0: signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Hold at slow, typical and fast, all modes | >= 0 | worst +0.025 ns (fast) | worst +0.025 ns (fast) | 1.0: signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Port registers within 0.5 ns of the mean clock arrival | 0.5 ns | 0.113 ns (clk_core, slow) | 0.131 ns (clk_core, slow) | 1.0: signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Clock pin slew at typical | 150 ps | 109 ps | 142 ps | 1.0: signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Signal slew, capacitance, fanout | Liberty limits | met; worst slew 0.389 ns of 0.595 | met; worst slew 0.389 ns of 0.595 | 1.0: signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Clock insertion, every sink, mode and corner | <= 3.0 ns | 2.740 ns (shift, slow) | 2.746 ns (shift, slow) | 1.0: `make check-clocks`, signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Clock skew over flops and latches | <= 0.6 ns | 0.377 ns (shift, slow), 0.271 ns (func, slow) | 0.395 ns (shift, slow), 0.270 ns (func, slow) | 1.0: `make check-clocks`, signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| RAM clock pins against the mean of their capture flops, every mode and corner | 0 to 0.6 ns ahead; aim 0.3 to 0.5 ns at slow | 0.058 to 0.530 ns slow, 0.026 to 0.255 ns fast; 60 of 72 pins in the aim | 0.058 to 0.529 ns slow, 0.026 to 0.255 ns fast; 60 of 72 in the aim | 1.0: `make check-clocks`, signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Hold cells | < 2% of cell area | 1.40% | 1.40% | 1.0: `make check-hold`, signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Cell density by region at placement | <= 70% | up to 71.6% in three lane thirds (open) | 1.0's placement, not placed again (open) | 1.0: `make check-density`, signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Cells | about 105,000 | 105,770 synthesized at NPRED = 10 | 601 added, 18 removed, 0 moved, 0 resized; 2074 nets rerouted | 1.0: signoff-7, `runs/synthesis_npred.rst`; 1.1: signoff-10 (f2f4b14) |
| Outline | about twice as wide as tall, 62% utilization, frozen | die 3,973.92 x 2,044.98 um (8,126,600 um2), 62.1% at the floorplan, 68.4% routed | unchanged (frozen outline, pins and pin order pass) | 1.0: signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Routing | Metal1 to Metal5, no overflow | 13.8 m of wire, none on TopMetal1 or TopMetal2, 0 router markers | 13.97 m of wire, none on TopMetal1 or TopMetal2, 0 router markers | 1.0: signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| DRC, LVS, antennas | clean | clean (590 deck rules) | clean | 1.0: signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Static IR drop | <= 1.6% | 0.52% (VSS) | 0.53% (VSS) | 1.0: signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Supply current density | < 70% of the DC limit | 51%, with 25% margin on the current | busiest segment 52% of its DC limit at 1.25 times | 1.0: `make check-power`, signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| TopMetal2 spacing (TM2.bR) | 5 um | no TopMetal2 shape in the GDS | no TopMetal2 shape | 1.0: `make check-topmetal2`, signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Power, full-rate workload, typical |  | 137.9 mW | 138.3 mW | 1.0: signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Scan | 16 chains, longest <= 1.02 x shortest | 2,121 to 2,122 flops, ratio 1.0005 | 2,121 to 2,130 flops, ratio 1.0042 | 1.0: `make check-scan`, signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Scan-enable tree, untimed by the modes | settles within half the tester's 40 ns window | 10.919 ns at slow, slew 1.741 ns of 2.507 | 11.015 ns at slow, slew 1.744 ns of 2.507 | 1.0: `make check-scan-enable`, signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Self-test, TAP and scan shift on the routed netlist | pass | pass, with `tck` still during shift; a chain cut by one flop is found | pass, with the 1.1 ID; the cut chain found | 1.0: `make gate`, signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Hand-off views read back | GDS, LEF, Liberty, SDC and SPEF true to the layout | pass; models 1.4 ps optimistic at most, SDC and SPEF within 0.8 ps of sign-off | pass; LEF pins equal to 1.0, models within 2.3 ps of the flat block at fast | 1.0: `make check-views`, signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Equivalence of the final netlist with the RTL | equal | equal | equal to the patched RTL | 1.0: signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |
| Sustained accept rate | 1000 per mille | 1000 | 1000; 1000 with trigger-only matches above one in three cycles | 1.0: bench workload run, signoff-7; 1.1: signoff-10 (f2f4b14) |
| Trigger latency | <= 11 cycles | 9 cycles, asserted in every run | 9 cycles, asserted in every run | 1.0: bench, signoff-7; 1.1: signoff-10 (f2f4b14) |
| Bench coverage and mutants | 90%, 85% and 70% | 100% of lines and branches, 28 of 30, 19 of 20; the surviving mutants are in `runs/mutant_survivors.rst` | 100% of lines and branches, 28 of 30, 20 of 20 | 1.0: signoff-7 (d4219c3); 1.1: signoff-10 (f2f4b14) |

## Use

- `make ci` is the test command: the Python model tests, the own checks on their small bad and good cases (`make ci-cases`), the sign-off bench with mutants and coverage of release 1.0 and, on the patched copy, of release 1.1 with its model tests, the flow through detailed routing with its bars (`scripts/check_route.py`, `scripts/check_floorplan.py`), the 1.1 edit on 1.0's final layout held to the same routing bars, the early constraint run on the placed layout, and equivalence of the routed netlist with the RTL.
- `make` builds the routed layout of 1.0 and the edited layout of 1.1 with the hand-off views of each (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/` and `build/eco1/`. Release 1.1 is made from release 1.0 by the patches and the layout edit in `eco/` (`eco/eco.mk`), which leave the 1.0 sources and scripts as they are.
- `make signoff` rebuilds both and runs the whole sign-off of each (`signoff/tabouret_bcr.toml`, `signoff/tabouret_bcr_eco1.toml`), then each of the project's own checks (`make checks`, `make eco1-checks`), the checks of the hand-off views (`make check-views`, `make eco1-check-views`), the gate-level benches (`make gate`, `make eco1-gate`) and equivalence (`make equiv`, `make eco1-equiv`, the latter against the patched RTL). Every step runs to its end, and the target fails naming each step that failed; an own check listed in `signoff/pending` is reported as open. Run it with `HOME` set to a writable folder (an empty one serves): the sign-off's layout-versus-schematic step runs magic, which crashes as it starts when `HOME` is unset (run signoff-9).
- `make renew-pin-order`, `make renew-scan-def` and `make eco1-renew-scan-def` renew the committed pin order and the scan definitions of 1.0 and 1.1, which sign-off otherwise holds to the built ones. `make picture` draws `doc/layout.png` from the final layout.
- `make check-cases-clocks check-cases-scan-enable` shows the clock and scan-enable checks failing on a delayed copy of the final layout (about three minutes, outside CI).
- `make model` runs the Murphi models (Debian package `rumur`), outside CI.

Required tools: the sign-off command `signoff` (only SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD with OpenSTA, Yosys, Verilator and KLayout with its Python module, and the IHP SG13G2 kit.

## Documents

The specification is `doc/specification.rst` with `doc/interface.rst` (ports and registers), `doc/physical.rst` (floorplan, clocking, budgets, grid) and `doc/test_logic.rst`; integration notes are in `doc/integration.rst`, the release note in `doc/release.rst`, the review record in `doc/design_review.rst`, and the runs in `runs/`.
