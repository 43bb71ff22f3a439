# tabouret-bcr

tabouret-bcr is the bus-cycle reconstruction and search engine of a logic-analyzer acquisition ASIC, one flat block (`tabouret_bcr`) in IHP SG13G2 at 130 MHz.
Four lanes take 128-bit transition records of up to four processor buses, rebuild their bus cycles (a pipelined in-order bus or a split-transaction bus with out-of-order data), compare each cycle with ten predicates a lane, raise trigger flags on the west edge and write the matching cycles in time order to a 512-entry record buffer that drains on the east edge.
It holds 18 two-port RAMs, an AHB-Lite register slave, full scan in 16 chains, a March C- self-test and an IEEE 1149.1 TAP.

**The design is not signed off.** The first whole sign-off run gave SIGNOFF FAIL on hold, port-register clock skew, clock and signal slew, port buffers, two DRC rules and the record; every miss is listed in `signoff/pending` and described in `runs/signoff_first.rst`.

![Routed layout](doc/layout.png)

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup, slow corner, 5% OCV, all modes | 7.692 ns | worst slack +0.166 ns | signoff-2 (39412ff) |
| Hold, slow and fast, all modes | >= 0 | -0.224 ns slow, -0.423 ns fast (open) | signoff-2 (39412ff) |
| Port registers within 0.5 ns of mean clock arrival | 0.5 ns | 0.77 ns at lane 2 inputs (open) | signoff-2 (39412ff) |
| Cells | about 105,000 | 105,770 synthesized at NPRED = 10 | signoff-2 (39412ff), runs/synthesis_npred.rst |
| Outline, utilization | 2:1 at 62% | core 3,954 x 1,977 um, 62.1% at floorplan, 68.4% routed | route-2 (39412ff) |
| Routing layers | signals Metal1 to Metal5 | no wire on TopMetal1 or TopMetal2, 0 router markers | route-2 (39412ff) |
| Static IR drop | 1.6% at the workload's power | ir check passed | signoff-2 (39412ff) |
| Power, full-rate workload | | 138 mW | signoff-2 (39412ff) |
| DRC, LVS | clean | LVS clean; DRC 64 off-grid tap pins and 1 NW.b1 marker (open) | signoff-2 (39412ff) |
| Scan chains | 16, longest <= 1.02 x shortest | 16 chains of 2,121 to 2,122 flops, 6 lockup latches | scan definition (39412ff) |
| Self-test, TAP and scan shift on the routed netlist | pass | all pass (`make gate`) | route-2 (39412ff) |
| Sustained accept rate | 1000 per mille | 1000 | bench workload run, signoff-2 |
| Trigger latency | at most 11 cycles | 9 cycles, asserted by the bench | bench predicates run |
| Bench coverage and mutants | 90%, 26 of 30, 14 of 20 | 100% lines and branches, 28 of 30, 18 of 20 | signoff-2 (39412ff) |
| Insertion <= 3.0 ns, skew <= 0.6 ns, RAM clock advance 0.3 to 0.5 ns, hold buffers < 2%, current density < 70% | | not measured on the routed layout yet (`make checks`) | |

## Use

- `make ci` is the test command: the Python model tests, the sign-off bench with mutants and coverage, the flow through detailed routing with its bars (`scripts/check_route.py`, `scripts/check_floorplan.py`), the early constraint run on the placed layout, and equivalence of the placed netlist with the RTL.
- `make` builds the routed layout and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/`; `make signoff` rebuilds them and runs the whole sign-off, the project's own checks (`make checks`), the gate-level benches (`make gate`) and equivalence.
- `make model` runs the Murphi models (Debian package `rumur`), outside CI.

Required tools: the sign-off command `signoff` (only SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD, Yosys, Verilator and KLayout, and the IHP SG13G2 kit.

## Documents

The specification is `doc/specification.rst` with `doc/interface.rst` (ports and registers), `doc/physical.rst` (floorplan, clocking, budgets, grid) and `doc/test_logic.rst`; integration notes are in `doc/integration.rst`, the review record in `doc/design_review.rst`, and the runs in `runs/`.
