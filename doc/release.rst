Releases
========

Release 1.5
-----------

Release 1.5 mends a fault of the merge that release 1.4 brought in (Interface, Merge and record output).
The merge ranks its candidates from the time of the lowest lane's candidate instead of from the last record taken, so two records a few ticks apart are written in time order however long ago the last record was written, and records whose times stand more than 2^31 ticks apart are still written at the latest once the lanes are disabled.
``eco/rtl_1.5.patch`` and ``eco/tb_1.5.patch`` change a copy of 1.4's patched sources.
The block is laid out afresh from that copy by the flow of release 1.0 inside the frozen outline, with clock steps of its own in the route stage (``eco/route_clocks_1.5.tcl``), which keep the clock tree's nets from crossing the RAM rows the long way, and a repair stage of its own in the flow's ECO slot (``eco/repair_1.5.tcl``), which repairs slew and setup on the slow corner's parasitics; the spare cells of release 1.2 are added to its final layout by 1.2's scripts (Physical design, Release 1.5 as made; run record Release 1.5).
Its registers, ``ID`` (0x03) and IDCODE (``0x20BC2001``) read as in 1.3 and 1.4.
The release run signoff-18 (``make signoff`` on a clean checkout of commit f9590e2 beside the locked limits, ``HOME`` set to an empty folder, 121 minutes) rebuilt the layout byte for byte as rel15-6 of the work tree and gave SIGNOFF PASS with 31 checks, the lock compared, the frozen table of the spare stage kept and its goals met, and every project step of 1.5 passed but the listed density check.
The first layout of 1.5 had missed the clock tree's limits (signoff-17, on commit 9bc7e16: insertion 3.968 ns, skew 0.677 ns and 959 ps of clock pin slew); the route stage's clock steps took them to 2.438 ns, 0.508 ns and 104 ps.
Cell density at placement stays open, as in every release before it, so by the project's rule 1.5 is not signed off in full (Open in 1.5).

The rules that made release 1.4 (``eco/release_1.4.mk``) are not needed by the 1.5 layout.
They stay in the tree, outside ``make``, ``make ci`` and the default ``make signoff``, and run as they did at commit ac58491, whose README and this note give 1.4's figures; the ECO and metal-only scripts of releases 1.1 to 1.3 run as they did at commit b1da44a.

Hand-off views of 1.5
~~~~~~~~~~~~~~~~~~~~~

``make rel15-handoff`` builds the views of 1.5 into ``build/rel15/handoff``: GDS, LEF, Liberty models of each corner, netlist, SPEF of each corner, SDC of each mode, and the spare map.
They replace every view of 1.4, and every mask is made again (Integration notes, Release 1.5).
The outline, pins and pin order are those of 1.0, held to the committed pin order by the floorplan check and the sign-off.
The scan definition is ``doc/scan_chains_1.5.def``, with chains stitched anew.

Closed in 1.5
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (signoff-18 and the project's steps in it)
   * - records a few ticks apart written in time order 2^31 ticks or more after the last record written (``test=gap``)
     - pass on 1.5, nine pairs 1 to 6 ticks apart; fails on 1.4 at the first pair, and every pair out of order with ``+max_errors``
   * - rank of the merge's candidates: total, and the sign order within 2^31 ticks after one candidate (``make rel15-check-rank``)
     - proved for every state of the merge; the proof finds a counterexample on 1.4's merge (``make check-cases-rank``)
   * - records around the time circle written once the lanes are disabled (``test=circle``)
     - pass on 1.5, three spreads of lane times
   * - setup and hold, every mode at slow, typical and fast
     - +0.086 ns (lane 2's register read, func at slow), hold +0.039 ns (fast)
   * - clock insertion, skew and RAM clock advance on each corner's parasitics (``rel15-check-clocks``)
     - 2.438 ns, 0.508 ns and 0.262 to 0.536 ns at slow; 1.155 ns, 0.340 ns and 0.087 to 0.203 ns at fast; every mode the same
   * - clock pin slew, port registers, signal slew, capacitance and fanout
     - 104 ps of 150 at typical, 0.147 ns of 0.5, every pin within its limits (worst slew 2.391 ns of 2.507 at slow)
   * - routing, DRC, LVS, antennas, TopMetal2
     - no open, short or rule violation, 590 rules clean, LVS of 802,212 instances clean, no antenna fault, no TopMetal2 shape
   * - IR drop, current density, power
     - 0.535% (VSS), busiest segment 56% of its DC limit at 1.25 times, 137.6 mW at the workload
   * - frozen table of the spare stage and its goals
     - kept (ports, pins, pin order, outline, placement, clock tree, logic), 2,717 cells added and 1,175 nets rerouted
   * - hold cells, scan chains, spares, clock room, scan-enable settling
     - 1.24%; 16 chains of 2,124 to 2,125 flops, ratio 1.0005; 143 clusters, reach 238.38 um, every spare flop within 90 um of its cluster; every cluster has a free-running leaf with room, one at 153.3 ps; 11.029 ns at slow
   * - hand-off views read back, gate-level TAP, self-test, scan and status benches, equivalence with 1.5's patched RTL
     - pass (SDC and SPEF within 4.6 ps of the sign-off slack, timing models within +1.5 and -8.3 ps of the flat block), the cut chain found, equal
   * - bench, coverage and mutants on the patched RTL
     - 12 runs pass, 100% of lines and branches, 28 of 30 and 19 of 20

Open in 1.5
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - cell density by region at placement (``rel15-check-density`` in the pending list)
     - 0.728 (lane 3 address), 0.721 (lane 3 start time), 0.714 (lane 2 start time) and 0.705 (lane 1 address) with the spares, 0.719, 0.713, 0.704 and 0.701 without
     - The flow of 1.0 placed as it did for 1.0, whose placement also left three regions over the bar.
   * - the test program tells 1.5 from 1.4 and 1.3
     - IDCODE ``0x20BC2001`` and ``ID`` 0x03 in all three, with different chains
     - 1.5 changes no function but the merge, so the version codes stay (Design review, F3).
   * - surviving mutants 13, 24 and 104
     - 28 of 30 and 19 of 20 caught
     - 13 and 104 drop the self-test hold from a lane's watermark update, as 13 and 106 did in 1.4, and 24 as in 1.0 (run record Surviving mutants)
   * - clock loads across a RAM row
     - 19 tree buffers and 3 registers stay across a row after the route stage's clock steps
     - A tree buffer with no net of its depth within 400 um on its side, or a register of a match FIFO slot whose tree has no room on its side within reach, keeps its crossing; the tree meets its limits with them (run record Release 1.5).
   * - spare clusters
     - 143 of the 146 that 1.2 placed on 1.1's layout
     - ``eco/spare_sites.py`` finds fewer places with room in the flow's layout of 1.5; the provision check passes on reach and mix

Release 1.4
-----------

Release 1.4 mends two faults of the merge (Interface, Merge and record output).
A lane disabled in traffic keeps its watermark in force until it holds no record, so its records are written in time order with those of the other lanes, and the merge ranks its candidates in an order that is total for any times, so records whose times stand more than 2^31 ticks apart are written at the latest once the lanes are disabled.
The clock and scan-enable checks read each corner's parasitics, scaled as the sign-off and the hand-off views scale them.
``eco/rtl_1.4.patch``, ``eco/tb_1.4.patch`` and ``eco/model_1.4.patch`` change a copy of 1.3's patched sources.
The block is laid out afresh from that copy by the flow of release 1.0 inside the frozen outline, and the spare cells of release 1.2 are added to its final layout by 1.2's scripts (Physical design, Release 1.4 as made; run record Release 1.4).
Its registers, ``ID`` (0x03) and IDCODE (``0x20BC2001``) read as in 1.3.
The release run signoff-16 (``make signoff`` on a clean checkout of commit 03227d2 beside the locked limits, ``HOME`` set to an empty folder, 113 minutes) rebuilt the layout byte for byte as rel14-2 of the work tree and gave SIGNOFF PASS with 31 checks, the lock compared, the frozen table of the spare stage kept and its goals met, and every project step of 1.4 passed but the listed density check.
Cell density at placement stays open, as in every release before it, so by the project's rule 1.4 is not signed off in full.

The ECO and metal-only scripts that made releases 1.1 to 1.3 on 1.0's layout (``eco/layout.tcl``, ``eco/metal_plan.py``, ``eco/metal.tcl``, ``eco/mask_layers.py`` and the rules of ``eco/eco.mk`` and ``eco/eco3.mk``) are not needed by the 1.4 layout.
They stay in the tree, outside ``make``, ``make ci`` and the default ``make signoff``, and run as they did at commit b1da44a.

Hand-off views of 1.4
~~~~~~~~~~~~~~~~~~~~~

``make rel14-handoff`` builds the views of 1.4 into ``build/rel14/handoff``: GDS, LEF, Liberty models of each corner, netlist, SPEF of each corner, SDC of each mode, and the spare map.
They replace every view of 1.3, and every mask is made again (Integration notes, Release 1.4).
The outline, pins and pin order are those of 1.0, held to the committed pin order by the floorplan check and the sign-off.
The scan definition is ``doc/scan_chains_1.4.def``, with chains stitched anew.

Closed in 1.4
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (signoff-16 and the project's steps in it)
   * - disabled lanes written in time order (``test=disable``, ``test=merge``)
     - pass on 1.4; 48 disables, each one cycle later into the stream; fails on 1.3 at the first
   * - records around the time circle written once the lanes are disabled (``test=circle``)
     - pass on 1.4, three spreads of lane times; fails on 1.3 with no record out
   * - clock insertion, skew and RAM clock advance on each corner's parasitics
     - 2.252 ns, 0.284 ns and 0.333 to 0.541 ns at slow; 1.036 ns, 0.204 ns and 0.063 to 0.219 ns at fast; every mode the same
   * - scan-enable settling on each corner's parasitics
     - 8.800 ns at slow, slew 1.807 ns of 2.507
   * - sign-off (``signoff/tabouret_bcr_rel14.toml``)
     - SIGNOFF PASS, 31 checks; frozen table of the spare stage kept (ports, pins, pin order, outline, placement, clock tree, logic) with 2,622 cells added and 1,149 nets rerouted
   * - setup and hold, every mode at slow, typical and fast
     - +0.267 ns (func at slow), hold +0.029 ns (fast)
   * - port registers, clock pin slew, signal slew, capacitance and fanout
     - 0.110 ns of 0.5, 92.3 ps of 150, every pin within its limits
   * - routing, DRC, LVS, antennas, TopMetal2
     - no open, short or rule violation, 590 rules clean, LVS of 800,631 instances clean, no antenna fault, no TopMetal2 shape
   * - IR drop, current density, power
     - 0.53% (VSS), busiest segment 57% of its DC limit at 1.25 times, 138.7 mW at the workload
   * - hold cells, scan chains, spares, clock room
     - 1.41%; 16 chains of 2,126 to 2,127 flops, ratio 1.0005; 138 clusters, reach 235.38 um; every cluster has a free-running leaf with room under 150 ps
   * - hand-off views read back, gate-level TAP, self-test, scan and status benches, equivalence with 1.4's patched RTL
     - pass, the cut chain found, equal
   * - bench, coverage and mutants on the patched RTL
     - 12 runs pass, 100% of lines and branches, 28 of 30 and 19 of 20

Open in 1.4
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - cell density by region at placement (``rel14-check-density`` in the pending list)
     - 0.729 in the lane 3 start-time third and 0.712 in the lane 1 address third with the spares, 0.721 and 0.707 without
     - The flow of 1.0 placed as it did for 1.0, whose placement also left three regions over the bar.
   * - the test program tells 1.4 from 1.3
     - IDCODE ``0x20BC2001`` and ``ID`` 0x03 in both, with different chains
     - 1.4 changes no function but the merge, so the version codes stay (Design review, F3).
   * - surviving mutants 13, 24 and 106
     - 28 of 30 and 19 of 20 caught
     - 13 and 106 drop the self-test hold from a lane's watermark update, which no test at the ports shows, since the next enable clears the watermark; 24 as in 1.0 (run record Surviving mutants)
   * - spare clusters
     - 138 of the 146 that 1.2 placed on 1.1's layout
     - ``eco/spare_sites.py`` finds fewer places with room in the flow's layout of 1.4; the provision check passes on reach and mix

Release 1.3
-----------

Release 1.3 adds ``STATUS`` bit 5 (buffer was full, write 1 to clear), reads version 0x03 in ``ID`` and IDCODE 0x20BC2001 (Interface, Registers; Test logic).
It is the first change made on release 1.2 in the metal layers alone: every cell of 1.2, fill included, stands where it stood, and thirteen spare cells take the new logic (Physical design, Release 1.3 as made).
``eco/rtl_1.3.patch`` changes a copy of 1.1's patched RTL, for the bench, the equivalence proofs and the sign-off's synthesis file, and ``eco/metal_plan.py`` with ``eco/metal.tcl`` make the layout (run record Metal-only change of release 1.3).
The whole sign-off of layout eco3-6 in the work tree (signoff-eco3-1) passed 31 checks with the lock compared, the frozen table kept with ``base_layers`` and the metal-only goals met, and failed only its record, which needs the first run with ``--record``.
The kept layout eco3-7 changes eco3-6 only where the clear reads the STATUS decode; its sign-off of slack, frozen table and goals (signoff-eco3-2) passed slack and the table, and every project step of 1.3 passed on it but the listed density check and the view check, which compares it with the timing of eco3-6.
The release run signoff-14 (``make signoff`` on a clean checkout of commit 49f42be beside the locked limits) rebuilt 1.0, 1.1 and 1.2 to their digests and eco3-7 byte for byte, and passed the own steps, gate-level benches, equivalence and mask-layer check of 1.3, but its sign-off ran out of memory after 36 minutes, at 8 jobs beside the steps, with 15 checks passed; ``make signoff`` now runs it at 6 jobs.
Release 1.3 is therefore not signed off from a clean checkout yet.

Hand-off views of 1.3
~~~~~~~~~~~~~~~~~~~~~

``make eco3-handoff`` builds the views of 1.3 into ``build/eco3/handoff`` as those of 1.2 are built, with the spare map, which now gives each used spare the function it took and lists the two freed cells.
They replace the views of 1.2 (Integration notes, Release 1.3).
The LEF abstract, pin order and outline are those of 1.0, and ``make eco3-check-views`` holds the LEF's pins to 1.0's.
The scan definition is ``doc/scan_chains_1.3.def``, 1.2's with the new flop on chain 12.
Only the masks of Metal2 to Metal5 and Via1 to Via4 are made again; 1.2's base-layer masks serve (``make eco3-check-layers``).

Closed in 1.3
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (signoff-eco3-1 on eco3-6, signoff-eco3-2 and the project's steps on eco3-7)
   * - frozen: ports, pins, pin order, outline, placement, base layers, clock tree, netlist, logic
     - no change but the 13 used spares and the 5 rewired registers, each excepted by name
   * - a metal-only change (goals)
     - 0 cells added, removed, moved or resized; 154 nets rerouted (at most 160)
   * - mask layers against 1.2's GDS (``eco3-check-layers``)
     - only Metal2 to Metal5 and Via1 to Via4 changed
   * - setup and hold, every mode at slow, typical and fast
     - +0.133 ns, hold +0.025 ns (fast), every mode closed (signoff-eco3-2)
   * - new and rewired paths
     - setup +1.276 ns at slow and hold +0.148 ns at fast at the least (signoff-eco3-2)
   * - the new flop's clock leaf, at typical
     - pin slew 113.1 ps, against 105.5 ps foretold by 1.2's clock-room table and a 150 ps limit
   * - clock insertion and skew, RAM clock pins
     - 2.754 ns and 0.402 ns (shift, slow), RAM pins 0.058 to 0.530 ns ahead at slow
   * - hold cells, scan chains, scan-enable tree
     - 1.38%; 16 chains of 2,121 to 2,130 flops, the new flop on chain 12 and 291 spare flops off the chains; 11.021 ns at slow
   * - spare provision after the change (``eco3-check-spares``)
     - 13 used, 2,761 unused still tied, reach 236.94 um with the unused alone
   * - IR drop, current density, power
     - 0.526% (VSS), busiest segment 52% of its DC limit at 1.25 times, 138.3 mW (signoff-eco3-1)
   * - DRC, LVS, antennas, TopMetal2
     - clean, no TopMetal2 shape
   * - gate-level TAP (IDCODE 0x20BC2001), self-test, scan and status benches, equivalence with 1.3's patched RTL
     - pass, equal
   * - bench, coverage and mutants on the patched RTL
     - 12 runs pass, 100% of lines and branches, 29 of 30 and 19 of 20

Open in 1.3
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - the release run: one ``make signoff`` from a clean checkout that signs off 1.3
     - signoff-14: 1.0 to 1.2 held to their digests, every own step of 1.3 passed but the two that read the sign-off, the sign-off killed by the machine's memory after 36 minutes with 15 checks passed
     - The sign-off ran at 8 jobs with one step beside it and reached 48.3 GB. It runs at 6 jobs from the commit after the run, which has not yet been tried from a clean checkout.
   * - a whole sign-off of the kept layout eco3-7
     - signoff-eco3-2 checked slack, the frozen table and goals, and signoff-14 another 15 checks on the same layout; routing, DRC, LVS, clocks, drop and the rest were run on eco3-6
     - The layout changed after the whole sign-off of eco3-6, by one rewired input.
   * - cell density by region at placement (``eco3-check-density`` in the pending list)
     - 1.2's placement, unchanged: 0.722 in the lane 1 address and lane 3 attribute thirds against 0.70
     - A metal-only change moves no cell.
   * - paths launched from the new flop's clock leaf
     - the seven other flops of ``clknet_leaf_931_clk_core`` clocked up to 0.08 ns later at slow; a lane 2 register read from one of them is the worst setup path at +0.133 ns (+0.216 ns in 1.2), under the 0.5 ns asked of a changed path
     - The leaf's nearest free place is 300 um from its driver. A cluster beside its leaf (``spare_lane2_time_4``, 33 um) would leave the leaf's other flops as they were, at the cost of wires from the level register.
   * - surviving mutants 24 and 109
     - 29 of 30 and 19 of 20
     - as in 1.0; mutant 13 was proved equivalent in this run
   * - the order of a set and a clear of bit 5 in one cycle
     - no bench phase can show it
     - While the buffer stays full the next cycle sets the bit again, so the ports cannot tell the two orders apart; the equivalence proofs hold the netlist to the RTL's order.

Release 1.2
-----------

Release 1.2 is the tape-out database: release 1.1's final layout with 146 clusters of spare cells added in free sites, so that a later fix can be made in the metal layers alone (Physical design, Spare cells).
Its function, ports, pins, ``ID`` (0x02) and every placed cell of 1.1 are unchanged.
``eco/spare_sites.py`` plans the clusters on 1.1's layout and ``eco/spares.tcl`` places, ties and routes them with every cell of 1.1 locked (run record Spare cells of release 1.2).
The whole sign-off of its layout eco2-8 (signoff-eco2-1, in the work tree with the content of commit cd654ff) gave SIGNOFF PASS with 31 checks, with the lock compared, the frozen table kept and the provision's goals met, and every project step of 1.2 passed but the listed density check.
One ``make signoff`` on a clean checkout of commit e94b8af, beside the locked limits (release run signoff-12, 2026-12-26, 327 minutes), rebuilt releases 1.0, 1.1 and 1.2 byte for byte (the layouts route-13, eco1-8 and eco2-8), gave SIGNOFF PASS for each (30, 31 and 31 checks, the lock compared in each, and for 1.1 and 1.2 the frozen table and the goals met), and passed every project step of the three but the two listed density checks (run record Spare cells of release 1.2, Release runs signoff-11 and signoff-12).
Its figures equal those of signoff-eco2-1.

Hand-off views of 1.2
~~~~~~~~~~~~~~~~~~~~~

``make eco2-handoff`` builds the views of 1.2 into ``build/eco2/handoff`` as those of 1.0 are built, with the spare map ``tabouret_bcr_spares.tsv`` beside them, and ``make eco2-check-views`` reads them back and holds the LEF's pins to those of 1.0.
The LEF abstract, pin order and outline are those of 1.0, and the scan chains those of 1.1 (``doc/scan_chains_1.2.def``, committed, equal to ``doc/scan_chains_1.1.def`` below its title line).
The GDS, netlist, SPEF, SDC and Liberty models replace those of 1.1.

Closed in 1.2
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (signoff-eco2-1 and the project's steps on eco2-8, equal in release run signoff-12)
   * - frozen: ports, pins, pin order, outline, placement, clock tree, logic
     - no change but the 292 spare flops, excepted by name
   * - the provision's size (goals)
     - 2,774 added (146 clusters of 19), 0 removed, moved or resized; 1,317 nets rerouted
   * - spare provision (``eco2-check-spares``)
     - every row point within 236.94 um of a cluster, every cluster's mix and ties, 42,914 um2 (1.30% of the cell area)
   * - clock room (``eco2-check-clock-room``)
     - 115 of 146 clusters reach a free-running leaf with room that stays under 150 ps at typical with one more flop; the other 31 need a new leaf or a gated one
   * - setup and hold, every mode and corner
     - +0.176 ns, hold +0.025 ns (fast)
   * - clock insertion, skew, RAM clock pins, clock pin slew at typical
     - 2.746 ns and 0.395 ns (shift, slow), RAM pins 0.058 to 0.530 ns ahead at slow, 142 ps of 150
   * - hold cells, scan chains, scan-enable tree
     - 1.38%; 16 chains of 2,121 to 2,130 flops with the 292 spare flops off them; 11.020 ns at slow
   * - IR drop, current density, power
     - 0.526% (VSS), busiest segment 52% of its DC limit at 1.25 times, 138.3 mW
   * - DRC, LVS, antennas, TopMetal2
     - clean, no TopMetal2 shape
   * - gate-level TAP, self-test and scan benches, equivalence with 1.1's patched RTL
     - pass, equal
   * - the release run: one ``make signoff`` from a clean checkout for 1.0, 1.1 and 1.2
     - signoff-12 (commit e94b8af): SIGNOFF PASS for the three, every project step passed but the listed density checks; peak memory in use 43,783 MB

Open in 1.2
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - cell density by region at placement (``eco2-check-density`` in the pending list)
     - with the spares in 1.0's placement: 0.722 in the lane 1 address and lane 3 attribute thirds, 0.708 and 0.704 in two more, against 0.70
     - The spares add cells to every region, and the regions of 1.0 were over the bar already.
   * - time of the release run
     - 327 minutes (signoff-12)
     - The three sign-offs run one after the other at 6 jobs, since the memory allows one at a time, and took 94, 106 and 86 minutes, and the whole run more than the five hours set for it.
   * - surviving mutants 13 and 24
     - the mutation check passes with 28 of 30 and 20 of 20
     - as in 1.1

Release 1.1
-----------

Release 1.1 adds a trigger-only bit to each predicate (``PRED_CTRL`` bit 1), whose matches raise their flags and count in ``HITS`` but store no record, and ``ID`` reads version 0x02 (Interface, Predicates and Registers).
It is a functional ECO on release 1.0's final layout: ``eco/rtl.patch`` changes a copy of the frozen RTL, and ``eco/layout.tcl`` edits a copy of 1.0's final database, with the outline, pins, pin order and every placed cell of 1.0 kept where they stand (run record ECO of release 1.1).
One ``make signoff`` on a clean checkout of commit f2f4b14, beside the locked limits (release run signoff-10, 2026-12-25), rebuilt release 1.0 exactly, made the edit, and gave SIGNOFF PASS for 1.1 with 31 checks passed (the lock compared too), with its frozen table and the patch's goals met; every 1.1 step after it passed: the project's own checks, the view checks, the gate-level benches and the equivalence proof against the patched RTL (run record ECO of release 1.1, Release runs signoff-9 and signoff-10).
The same run gave SIGNOFF PASS for 1.0 with 30 checks, and its figures for both releases equal those of the earlier runs (signoff-7, and the work-tree sign-off signoff-eco1-2 of the same edit).
The clean checkout of 796824a (signoff-8) had failed 1.1 on one setup path and on a fault of its own steps, both fixed in the commits after it.

Hand-off views of 1.1
~~~~~~~~~~~~~~~~~~~~~

``make eco1-handoff`` builds the views of 1.1 into ``build/eco1/handoff`` as those of 1.0 are built, and ``make eco1-check-views`` reads them back and holds the LEF's pins to those of 1.0.
The LEF abstract, pin order and outline are those of 1.0.
The GDS, netlist, SPEF, SDC, Liberty models and scan definition (``doc/scan_chains_1.1.def``, committed) are new.

Closed in 1.1
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (signoff-10, equal to signoff-eco1-2)
   * - frozen: ports, pins, pin order, outline, placement, clock tree
     - no change but the 40 new clock sinks and the 18 removed cells listed
   * - the patch's size (goals)
     - 601 added, 18 removed, 0 moved, 0 resized; 2074 nets rerouted
   * - setup and hold, every mode and corner
     - worst slack +0.176 ns, hold worst +0.025 ns (fast)
   * - clock insertion, skew and RAM clock pins
     - 2.746 ns and 0.395 ns (shift, slow), RAM pins 0.058 to 0.529 ns ahead at slow
   * - clock pin slew at typical
     - 142 ps of 150
   * - hold cells
     - 1.40% of cell area
   * - scan chains
     - 16 chains of 2,121 to 2,130 flops, ratio 1.0042
   * - scan-enable tree
     - 11.015 ns at slow against 20 ns
   * - IR drop and current density
     - 0.53% (VSS), busiest segment 52% of its DC limit at 1.25 times
   * - DRC, LVS, antennas, TopMetal2
     - clean, no TopMetal2 shape
   * - hand-off views read back, LEF pins against 1.0
     - pass, pins equal (``clk_core``'s antenna figures moved by 0.53 um2)
   * - gate-level TAP, self-test and scan benches
     - pass
   * - equivalence with the patched RTL
     - equal (sign-off equiv and rtl, and the equivalence tool)
   * - power, full-rate workload, typical
     - 138.3 mW
   * - bench, coverage and mutants on the patched RTL
     - 12 runs pass, accept 1000 per mille (also with trigger-only matches above one in three cycles), trigger latency 9 cycles, 100% of lines and branches, 28 of 30 and 20 of 20

Open in 1.1
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - cell density by region at placement (``check-density`` in the pending list)
     - 1.0's placement, unchanged: 0.716 in the lane 1 address third against 0.70
     - The edit adds 601 cells to a placed layout and does not place again, so the bar of 1.0's placement stands open as it was.
   * - surviving mutants 13 and 24
     - the mutation check passes with 28 of 30 and 20 of 20
     - as in 1.0 (run record Surviving mutants, Release 1.1)

Candidates for a later timing ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two margins named by the worst paths of 1.0 were left out of this ECO, so that its frozen table and goals measure the functional change alone (run record Worst paths).
Slice 0's ``B_CLK`` could be fed from higher in the clock tree, for more than its 0.058 ns of advance at slow, and delay cells on the self-test collars' outputs would give the RAMs' 0.266 ns hold time at fast a margin of its own.

Release 1.0
-----------

Release 1.0 of ``tabouret_bcr`` carries the layout of route-13, rebuilt from a clean checkout of commit d4219c3 by one ``make signoff`` (run signoff-7, 2026-12-25, 96 minutes).
The sign-off command gave SIGNOFF PASS with 30 checks passed and the outline goal of 8,126,000 to 8,127,000 um2 met by the frozen die of 3,973.92 x 2,044.98 um.
The run is recorded as Release run signoff-7 in the run records, and its figures equal those of the whole sign-off signoff-6 of the same layout.
The release run had no locked limits beside its checkout, so its lock check was not applicable.
The whole sign-off signoff-6, run in the work tree beside them, compared the lock and passed it.
The release run of 1.1, signoff-10, a clean checkout of f2f4b14 beside the locked limits, rebuilt route-13 byte for byte and gave SIGNOFF PASS with 30 checks, the lock compared and passed.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the views into ``build/handoff`` from the final layout, and ``make check-views`` reads each one back (Integration notes, Hand-off views).

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``tabouret_bcr.gds``
   * - LEF abstract
     - ``tabouret_bcr.lef``
   * - Liberty timing models
     - ``tabouret_bcr_slow.lib``, ``tabouret_bcr_fast.lib``, ``tabouret_bcr_typical.lib``
   * - netlist
     - ``tabouret_bcr.v``
   * - SPEF
     - ``tabouret_bcr_slow.spef``, ``tabouret_bcr_fast.spef``, ``tabouret_bcr_typical.spef``
   * - SDC
     - ``tabouret_bcr_func.sdc``, ``tabouret_bcr_shift.sdc``, ``tabouret_bcr_capture.sdc``, ``tabouret_bcr_bist.sdc``
   * - pin order
     - ``flow/pin_order.tsv`` (committed)
   * - scan definition
     - ``doc/scan_chains.def`` (committed)
   * - TAP instructions, scan and self-test procedures
     - Test logic

The release builds with ``make`` from its own checkout and the installed tools, and ``make signoff`` rebuilds it and runs every check.

Closed
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (signoff-7)
   * - setup, every mode and corner
     - +0.176 ns worst (func and bist, slow)
   * - hold, every mode and corner
     - +0.025 ns worst (fast)
   * - clock insertion and skew
     - 2.740 ns and 0.377 ns (shift, slow)
   * - RAM clock pins against their capture flops
     - 0.058 to 0.530 ns ahead at slow, 0.026 to 0.255 ns at fast, within 0 to 0.6 ns
   * - hold cells
     - 1.40% of cell area
   * - scan chains
     - 16 chains of 2,121 to 2,122 flops
   * - scan-enable tree
     - 10.919 ns at slow against 20 ns
   * - IR drop and current density
     - 0.524% (VSS), busiest segment 51% of its DC limit at 1.25 times
   * - DRC, LVS, antennas, TopMetal2
     - clean, no TopMetal2 shape
   * - hand-off views read back
     - pass
   * - gate-level TAP, self-test and scan benches
     - pass
   * - equivalence with the RTL
     - equal
   * - power, full-rate workload, typical
     - 137.9 mW
   * - bench, coverage and mutants
     - accept 1000 per mille, trigger latency 9 cycles, 100% of lines and branches, 28 of 30 and 19 of 20
   * - cells
     - 105,770 synthesized at NPRED = 10; die 3,973.92 x 2,044.98 um, 62.1% at the floorplan, 68.4% routed
   * - routing
     - 13.8 m of wire on Metal1 to Metal5, 0 router markers

Open
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - cell density by region at placement (``check-density`` in the pending list)
     - 0.716 in the lane 1 address third, 0.711 and 0.702 in two attribute thirds, against 0.70
     - Three approaches met the bar (density guides, a lower placement target, clock gate copies), and each layout then missed the 0.6 ns skew limit, at 0.651 to 1.020 ns, through the match FIFO's clock subtrees (run record Cell density by region).
   * - surviving mutants 13, 24 and 109
     - the mutation check passes with 28 of 30 and 19 of 20
     - no test at the ports under the interface's rules shows them (run record Surviving mutants)

By the project's rule the design is signed off only when every own check passes as well, so release 1.0 is not signed off in full while the density item stays open.
The chip's integration needs nothing from these items (Integration notes, Open items).
