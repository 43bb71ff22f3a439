Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets.
Each row is a fault that the plan's review showed with a failing case, and the plan and the specification were changed as the fix column says.
Rows R1 to R12 come from the first pass and S1 to S5 from a second pass over the changed plan, rows E1 to E11 from the review of release 1.1, and rows P1 to P8 from the review of release 1.2's spare cells.
Rows M1 to M10 give the risks of release 1.3's metal-only change, each with the check that covers it.
Rows F1 to F3 give the two merge faults that release 1.4 mends and a hazard of its fresh layout, and F4 the merge fault that release 1.5 mends, each with the run that covers it.
A run named in the last column is a testbench run (``test=NAME``) or a flow run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The 512x32 RAM gives read data 6.56 to 6.73 ns after its clock at the slow corner, where 5.3 to 5.5 ns had been assumed for every RAM. With 0.23 ns uncertainty and 5% derate about 0.2 ns is left, so an output register up to 1.5 mm away or a self-test compare in the read cycle fails.
     - high
     - Each RAM's read data is captured in flops beside its pins and used a cycle later, and the RAM clock pins run 0.3 to 0.5 ns early.
     - RAM read-path slack in sign-off, signoff-4
   * - R2
     - On the in-order bus, single-beat tenures 7 and 8 with beats in consecutive records both give their beat to tenure 7, because the beat count is known only at L4 when L2 picks the index.
     - high
     - L2 keeps a queue of the open tenures' expected beat counts and counts the oldest tenure's beats itself.
     - inorder
   * - R3
     - With lanes 0 and 1 enabled, lane 1's bus goes quiet at time 5,000, so lane 0's match at 6,200 waits for lane 1's watermark, its FIFO fills and ``tr_ready[0]`` falls while the record buffer is empty.
     - high
     - Every record that leaves L6 moves its lane's watermark, and the source sends idle lanes time-only records (now source rule 2). A separate watermark input was not taken because it changes the interface.
     - merge
   * - R4
     - About nine records are in flight between the port and the match FIFO, so an 8-entry FIFO keeps ``tr_ready`` high only while it is empty and every match costs at least a cycle.
     - high
     - The depth is derived from the credit loop plus the merge's wait (16 entries), and full rate is stated for matched records of all lanes totalling at most one every three cycles, the record output's drain rate.
     - workload, merge
   * - R5
     - Lane 0's head at time 0xFFFF_FFF0 and lane 1's record at 0x0000_0010 after the wrap are compared as plain numbers, so lane 1's later record is written first and lane 0's waits 2^32 ticks.
     - high
     - Times are compared by the sign of their 32-bit difference, which is exact while enabled lanes stay within 2^31 ticks.
     - merge
   * - R6
     - A self-test started in mid-traffic raises BIST_EN while table reads and write-backs are in flight, against the RAM's rule of no access one cycle either side, and records in flight pick up March data, raise flags and leave stale pointers and open tenures.
     - high
     - From one cycle before BIST_EN rises to one cycle after it falls, functional MEN is low, lane and buffer state is held in synchronous clear with configuration kept, and ``tr_ready``, ``rec_valid`` and ``trig_flag`` are low. A TAP reset ends a run the same way.
     - bist
   * - R7
     - ``hresetn`` asserted just before the core edge that loads a crossing write clears the held address and data inside the setup window, so the core loads a mix of two registers' fields. A core reset can likewise clear the read snapshot while the fabric copies it.
     - medium
     - The held address, held data and snapshot registers have no reset, and only the request and acknowledge flops are reset, so a write lands whole or not at all.
     - resets
   * - R8
     - If ``rec_ready`` only feeds its pin flop, a beat is sent twice or lost when ready falls, or the drain runs at half rate. If ``hreadyout`` comes only from registered inputs, it is still high in the first data-phase cycle and the master takes stale ``hrdata`` with OKAY.
     - medium
     - ``rec_ready`` loads the east output register directly, and ``hsel``, ``htrans`` and ``hready`` set the next ``hreadyout`` directly, within their port budgets.
     - output, ahb
   * - R9
     - The start-time RAM's third of a band is 702.83 x 335 um (0.235 mm2), while an 8-entry FIFO and the data comparators at NPRED = 10 need 2,784 flops (0.177 mm2), over 100% with their logic, tree and repair.
     - high
     - Data is compared in two 32-bit halves beside the address and attribute RAMs, and the match FIFO reaches into the merge column.
     - density by region at placement (``make check-density``), route-9
   * - R10
     - With skew measured over flops and RAM pins together, a 0.4 ns RAM advance leaves 0.2 ns for all the flops, where trees of this size on the kit spread 0.27 to 0.35 ns. Without the advance each RAM input needs about 0.7 ns of delay cells.
     - medium
     - Skew is held over flops and latches, and the RAM clock pins form their own group, with the reason written in the physical design. Each RAM clock pin comes no later than the mean of its read capture flops and at most 0.6 ns before it, at every corner and mode, and the feed aims at 0.3 to 0.5 ns at the slow corner. The first bound, 0.3 to 0.5 ns at every corner, was changed to this one because the advance is buffer delay and halves from the slow to the fast corner, so no buffered feed could hold it at both.
     - clock script and hold-cell share (``make checks``), route-9, route-13
   * - R11
     - With both rails' edge bars on TopMetal1, the outer rail's straps must cross the inner bar on the same layer, so they short or stop short.
     - medium
     - The outer rail's straps pass under the inner bar on Metal5 jumpers, sized with their TopVia1 cuts to 70% of the DC limits.
     - sign-off grid and drc, current density script, signoff-4
   * - R12
     - ``cells = 210000`` lets up to 315,000 synthesized cells pass the size check, twice what the machine signs off at 130 nm.
     - medium
     - Not adopted. The limit is a ceiling at twice the estimate, because synthesis settings alone move the count by half. The machine's fit is held instead, by lowering NPRED, below its range of 4 to 12 if need be, when a synthesis exceeds about 150,000 cells.
     - synthesis
   * - S1
     - A record that carries both a new address and a data beat needs two table indices, the beat's entry and the new tenure's, and a single index loses one of them.
     - high
     - Every record carries a read index and a write index. In-order beats are counted at L2 without a write-back, and an address and a beat on one split tag make one write of the new entry with its count after the first beat.
     - split, inorder
   * - S2
     - A lane that receives no records for a while stops a busy lane's merge while the record buffer is empty, because the busy lane's matches wait for the quiet lane's watermark.
     - high
     - Source rule 2 of the interface: after a record of time T, every other enabled lane transfers a record with a time later than T, or at least T on a higher-numbered lane, at one of the next 4 rising edges. The match FIFO has 16 entries, enough for that wait.
     - merge
   * - S3
     - The source rule bounded the time between a lane's records but not the difference between lanes' times, so lanes could drift more than 2^31 ticks apart, where the sign comparison orders records wrongly.
     - medium
     - Source rule 3 of the interface keeps enabled lanes within 2^30 ticks, and the testbench asserts rules 2 and 3 at the transition input in every run.
     - every run, merge; model test ``test_lanes_2_to_the_30_apart_keep_order``
   * - S4
     - Changing lane enables while records flow could lose records still in a disabled lane's pipeline or FIFO, or stall the merge on a disabled lane's watermark.
     - high
     - Disabled lanes' watermarks are ignored and their pipelines and FIFOs drain. Enables are set only when all lanes are disabled and drained, and doing so clears every lane's time.
     - merge, output; model test ``test_disabled_lanes_release_a_waiting_match``
   * - S5
     - After a self-test the lanes resumed with the time origins they had when the run cut them off, so their times no longer started together.
     - medium
     - A self-test run clears the lane enables, so software enables the lanes again from a common time.
     - bist; model test ``test_self_test_clears_enables_and_lanes_restart_together``

Results on the routed layout
----------------------------

R1, R9, R10 and R11 were run on the routed layout of route-13 (commit 731313c) and its whole sign-off run (signoff-6, SIGNOFF PASS).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Run
     - Result
   * - R1
     - sign-off slack, every mode and corner
     - Setup met at the slow corner with +0.176 ns worst slack, the RAM read paths included. The record RAM of slice 0 is fed only 0.06 ns ahead of its capture flops, where no early tree net lies within reach, and its read path still meets setup.
   * - R9
     - cell density by region at placement
     - The start-time thirds are at 0.614 to 0.697, under the 70% bar. Three other thirds are over it, at 0.702 (lane 0 attributes), 0.716 (lane 1 address) and 0.711 (lane 3 attributes), and the miss is open. Density guides in the lane thirds (route-14 to route-16), a lower placement target with the fanout trees (route-17) and clock gate copies for the match FIFO slots (route-18 to route-20) each met the bar, and each missed the 0.6 ns skew limit, at 0.651 to 1.020 ns, through the FIFO's clock subtrees, so none was kept and the bar stands in the pending list.
   * - R10
     - clock script, every mode and corner, and hold cells
     - Skew over flops and latches is 0.271 ns at the slow corner in func and bist and 0.377 ns in shift and capture, and insertion is at most 2.740 ns. Hold cells take 1.40% of the cell area. The RAM clock pins are 0.058 to 0.530 ns ahead of their capture flops at the slow corner and 0.026 to 0.255 ns at the fast one, inside the bound of 0 to 0.6 ns in every mode and corner, and 60 of the 72 pins lie in the feed's aim of 0.3 to 0.5 ns at the slow corner (``make check-clocks`` on route-13, 2026-12-25). Under the first bound of 0.3 to 0.5 ns at every corner, 12 pins missed at the slow corner and all 72 at the fast one.
   * - R11
     - sign-off grid, drc and ir, and the current density script
     - Grid, drc and ir pass, with a static drop of 0.52%. The busiest supply segment carries 51% of its DC limit at 1.25 times the sign-off current, under the 70% bar.

Trigger-only bit of release 1.1
-------------------------------

The trigger-only bit of release 1.1 (``PRED_CTRL`` bit 1, ID version 0x02) was reviewed as its RTL patch against the 1.0 RTL and the interface, by working cases through the lane pipeline cycle by cycle and by running the bench on the patched RTL.
The patch loads the bit with the enable at one edge, reads both at L5 and gates only the match FIFO push and ``MATCHES``, so the flags, ``HITS``, watermarks, credit rule and trigger latency are those of 1.0, and the twelve 1.0 runs pass on it with the version changed.
The rows below are the cases that need a change or a test of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Predicate 0 of lane 0 is trigger-only and matches every cycle record at full rate (a polling loop). Under a rule that a predicate is disabled before its trigger-only bit is rewritten, software writes ``PRED_CTRL`` 0 and then 3, and the predicate is off for the length of one access, 6 to 9 ``hclk`` cycles or about 16 to 23 core cycles. In a bench run on the patched RTL, 23 cycle records lost their flag and their ``HITS`` count at each such rewrite, and none was lost when 3 was written over 1.
     - medium
     - Interface, Predicate updates: the trigger-only bit of an enabled predicate is changed by one ``PRED_CTRL`` write that keeps bit 0 set, and every cycle record sees the old pair of bits or the new pair. Disabling first stays the rule for values and masks. The specification's rule that configuration changes only while the lane is disabled should name ``LANE_CFG`` alone. No RTL change, because the patch loads both bits at one edge.
     - ``test=trigger`` (its rewrite phase, 19 writes in mid-traffic)
   * - E2
     - If the trigger-only bit took effect one stage after the enable (a copy registered once more, or the bit applied at the L6 FIFO write), a write of ``PRED_CTRL`` from 0 to 3 in mid-traffic lets one record see the new enable with the old trigger-only bit. It is stored with a match field of 0x001, which holds only the trigger-only predicate. A rewrite run that judges records by the end of the AHB write takes this for a late switch.
     - medium
     - None in the patch, which reads both bits at L5, so the record transferred at edge t is compared with the bits held after edge t+5. The rewrite run must require every record near the write, stored or not, to agree in storage and match field with the old pair or the new pair, and the records to switch once. A run that takes each record's bits at its L5 cycle failed the registered-copy variant at its first rewrite.
     - ``test=trigger`` (its rewrite phase, each record held to the old or the new pair)
   * - E3
     - The bench compares ``PRED_CTRL`` on bit 0 alone and ``test=ahb`` writes it only as 0, so the patch with the 1.0 read line, which always reads bit 1 as 0, passes ``test=ahb``, ``test=resets`` and ``test=bist`` and the trigger-only run as well. The read-back after ``hresetn`` and after a self-test then does not see the bit either. The sign-off mutation check draws a read line that sets bit 1 in every read (mutant 31), and it survives the 1.0 runs.
     - low
     - None in the patch, whose read data is right. The 1.1 bench compares ``PRED_CTRL`` bits 1:0 wherever it reads the register, and its trigger run writes the bit and reads it back after each reset and after a self-test.
     - ``test=trigger`` (phases trigger_alone, trigger_resets and trigger_bist), and the mutation check
   * - E4
     - The 1.0 interface defines only bit 0 of ``PRED_CTRL`` and says nothing of writes to its other bits. Software written for 1.0 that enables a predicate with a write of 0xFFFF_FFFF gets a trigger-only predicate in 1.1, and ``PRED_CTRL`` reads 3. Its matches raise flags, but no record is stored and ``MATCHES`` stays 0, against the rule that 1.1 behaves as 1.0 while every trigger-only bit is 0.
     - low
     - Interface: bits that a register does not define read as 0 and must be written as 0, and the trigger-only text notes that software for version 0x01 writes ``PRED_CTRL`` bit 1 as 0. No RTL change, since the bit must be writable.
     - ``test=trigger`` (phase trigger_alone, where 0xFFFF_FFFE reads back as 2)
   * - E5
     - A trigger-only predicate on a polling loop counts ``HITS`` on every cycle for as long as the loop runs, where 1.0 held matches to one in three cycles over the long run. ``HITS`` steps its high half from a carry decided one count ahead, and no 1.0 run carries a counter past 0xFFFF on consecutive counts (``test=wrap`` steps ``HITS`` on every other cycle record and pauses the other counters at 0xFFFF).
     - low
     - None. The counter is right by reading, and a bench run on the patched RTL with a trigger-only match on every cycle record gave ``HITS`` and ``CYCLES`` of 66,048 on each lane, with every record accepted.
     - ``test=trigger`` (phase trigger_rate, 66,000 records a lane with a trigger-only match on each)
   * - E6
     - The planned runs set trigger-only bits for the resets but not for a self-test, which holds the lanes in synchronous clear and clears the lane enables (S5). A design that also dropped the bits, or their use, would leave a polling predicate storing every match once the lanes are enabled again, three times the drain rate, so the match FIFO fills and ``tr_ready`` falls. Such a variant passed the trigger-only run and failed a self-test run with the bits set at its first record.
     - medium
     - None in the patch, where the bits sit beside the enables in the lane registers, which the self-test hold does not clear, and the interface keeps the configuration through a run. The 1.1 bench sets trigger-only bits before a self-test in mid-traffic, reads ``PRED_CTRL`` after it and checks trigger-only traffic once the lanes are enabled again.
     - ``test=trigger`` (phase trigger_bist)
   * - E7
     - The scan check counts only scan flops (``sg13g2_sdfrbpq``). The 1.0 final layout with 40 plain ``sg13g2_dfrbpq_1`` flops added outside every chain passes it unchanged, with 2,121 to 2,122 flops a chain, and the gate-level scan bench takes its lengths from the traced scan definition, so it passes too. Trigger-only flops placed as plain flops or left off the chains would not be seen, and the push and read logic behind them could not be tested by scan.
     - medium
     - The scan check must fail on any flop outside the chains other than the 49 of the TAP controller, and the 1.1 layout must show 33,989 flops on the chains. Balance is not at risk, because even all 40 flops on one chain give 2,162 against 1.02 x 2,121 = 2,163.
     - ``make check-scan`` on the 1.1 layout, the gate-level scan bench on its netlist, and hold in the shift mode at its sign-off
   * - E8
     - Predicates 2 and 3 of lane 0 both match every cycle record, 2 stored and 3 trigger-only. Software hands storing to predicate 3 by setting bit 1 of predicate 2 first and then clearing it in predicate 3. The records compared between the two writes match only trigger-only predicates and are dropped (13 to 15 records in three bench runs on the patched RTL, none when the bit of predicate 3 is cleared first).
     - medium
     - None in the patch, which is whole within one write. Interface, Predicate updates: storing is handed from one predicate to another by clearing the trigger-only bit of the new one before setting that of the old one.
     - ``test=trigger_handover`` (a phase of ``test=trigger``) hands storing 16 times in mid-traffic in the stated order and fails unless ``MATCHES`` of lane 0 counts every cycle record that ``CYCLES`` counts; with ``+handover_reversed`` it fails (ECO of release 1.1, Bench phase of the hand-over order); each single write is covered by the rewrite phase
   * - E9
     - Synthesis of the patched RTL gives 108,264 cells against 105,788 for release 1.0, because the mapping moves throughout the block, so the change cannot take a new synthesis and must edit 1.0's routed netlist. On the 1.0 layout the worst paths into ``s6_push`` have 1.245 to 3.012 ns of slack at the slow corner and those into ``reg_rdata[1]`` 1.389 to 1.742 ns, which the added gates and their wires must keep.
     - medium
     - The layout edit adds hand-written logic beside the registers it reads, names each new flop as synthesis names registers (``u_laneK.u_regs.pred_trigger_only[p]``), and is proved equal to the patched RTL.
     - equivalence of the 1.1 layout with the patched RTL, and the sign-off rtl, equiv and slack checks of 1.1
   * - E10
     - ``ID`` reads 0x0BC2_020A in 1.1 while the TAP's IDCODE stays 0x10BC2001, so a tester that reaches the block only through the TAP cannot tell a 1.1 block, whose chains hold 40 more flops, from a 1.0 block before it picks the scan definition.
     - low
     - None in the RTL, since the change asks for the version in ``ID`` alone and keeps the ports and the TAP as in 1.0. Test logic and the integration notes state that IDCODE is the same in both releases, so the chip's test program takes the release from the chip's own records or from ``ID``.
     - ``test=tap``, ``gate-tap``
   * - E11
     - The planned cases as a thirteenth bench run fail the sign-off design check, which allows at most 12 runs, although all 13 pass together in 13.7 s of simulation.
     - medium
     - The 1.1 bench plays ``tap`` and ``model`` in one run (``+test=tap,model``), each from a fresh power-up, and the trigger-only cases in the twelfth (``+test=trigger``).
     - the sign-off design and bench checks of 1.1
   * - P1
     - Reach. Clusters at the 13 units that the data flow names leave 80% of the row points farther than 250 um from any cluster, up to 1,619 um in the west strip and the lane bands, and a lane band of 354.77 um between RAM rows is poorly covered by clusters on a plain grid.
     - high
     - Further clusters cover the rows from the hardest point inwards, aiming at 225 um (Physical design, Spare cells).
     - ``make eco2-check-spares`` (reach 236.94 um on the 1.2 layout), ``tests/cases`` spares_far
   * - P2
     - Mix and spread. With clusters planned without regard to free room, legalization took a spare flop 156 um from its cluster (eco2-1), since a flop needs a gap of 16.8 um that dense regions lack.
     - medium
     - Places are chosen with room for two flops and twice a cluster's area, and the flops are legalized first; two clusters in the lane 3 attribute third still spread to 51 and 84 um.
     - ``make eco2-check-spares`` (mix of every cluster, spread under 90 um), spares_mix and spares_spread
   * - P3
     - Ties. One tie-low cell for a cluster's 25 low inputs is a net of 25 loads, against the library's fanout limit of 8 that sign-off's electrical check holds.
     - medium
     - Four tie-low cells and one tie-high cell a cluster, none with more than 8 loads, every input at its gate's non-controlling value, outputs open.
     - ``make eco2-check-spares``, spares_tie; the sign-off electrical check of 1.2
   * - P4
     - Scan. Spare flops are scan flops, so the scan definition script stopped on the 1.2 layout (the chains hold 33,989 flops of the 34,281 in the layout), and the floorplan check's chain trace counted them as flops on no chain.
     - medium
     - Spare flops stay off the chains. The scan check names them by pattern and fails on one stitched into a chain or on any other flop off the chains, and the chains of 1.2 must equal those of 1.1.
     - ``make eco2-check-scan``, ``make eco2-scan-def``, scan_spare, scan_spare_chained and scan_spare_other
   * - P5
     - Four-state. A spare flop with its reset tied high and its clock tied powers up X in four-state simulation and stays X, and a later fix that uses its output before a reset carries X into the design.
     - low
     - ``RESET_B`` is tied low, so every spare flop holds a known 0.
     - ``make eco2-check-spares`` (reset tie), the gate-level benches and power runs on the 1.2 netlist
   * - P6
     - Density. The spares add 42,914 um2 of cells, which takes the three lane thirds over the placement bar further and the lane 1 start-time third over it (0.704).
     - medium
     - None: listed as open (``eco2-check-density``), as for 1.0. Clusters are placed where the rows have room.
     - ``make eco2-check-density``
   * - P7
     - Power. 292 spare flops and 2,482 other spare cells add leakage and, with a clock pin tied, no switching; a spare flop left on a leaf would add clock power on every cycle.
     - low
     - Clock pins are tied, so no spare switches.
     - the sign-off power and ir checks of 1.2, ``make eco2-check-power``
   * - P8
     - Antennas. The tie nets are new wires on the routed layout, and antenna repair must not reroute nets of 1.1 on their account.
     - low
     - Antenna repair runs on the tie nets alone, with every net of 1.1 marked; it found nothing to repair.
     - the sign-off antenna and routing checks of 1.2, ``[frozen]`` placement and clock tree

Metal-only change of release 1.3
--------------------------------

Release 1.3 (ID version 0x03) adds ``STATUS`` bit 5 and the new version codes to release 1.2's final layout with 13 of its spare cells, joined in Metal1 to Metal5 and Via1 to Via4 (Integration notes, Release 1.3).
The connections are planned on 1.2's netlist by ``eco/metal_plan.py``, which finds each net that the change reads by its function over named registers and takes the spare cells from clusters near the logic they join.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - Mask layers. A shape that the edit leaves on a layer other than Metal1 to Metal5 and Via1 to Via4, such as the base layers of a moved cell, a filler taken out or a jumper through TopVia1, makes a mask of 1.2 wrong that the chip means to use again.
     - high
     - The edit changes wires and vias alone. The 1.3 GDS is compared with 1.2's layer by layer, and a difference on any other layer fails.
     - ``make eco3-check-layers`` (``eco/mask_layers.py``), whose table lists the layers that changed
   * - M2
     - Placement. Legalization, a hold buffer or an antenna diode would add, move or resize a cell, and a filler taken out for it changes the base layers as a moved gate does.
     - high
     - The edit places nothing. The sign-off's ``[frozen]`` table starts from 1.2's final layout and keeps ``placement`` and ``base_layers`` (the same cells in the same places, fill too) with the ports, pins, pin order, outline, clock tree and logic, and names the used spares one by one under ``except``. Its goals hold the cells added, removed, moved and resized to 0.
     - the sign-off frozen check and goals of 1.3 (``signoff/tabouret_bcr_eco3.toml``)
   * - M3
     - Clock leaf. The flop becomes a sink of a ``clk_core`` leaf. Behind a clock gate it would miss cycles in which the buffer is full, and on a leaf near its limit one more flop takes the pin slew over 150 ps at the typical corner or moves the skew of the flops beside it.
     - medium
     - The plan gives the flop the free-running leaf that 1.2's clock-room table names for its cluster, and takes the cluster among those whose leaf stays under 150 ps with one more flop.
     - ``make eco3-check-clocks`` (insertion, skew and RAM clock advance in every mode and corner on the 1.3 layout), and ``make eco3-check-clock-room``, which prints the leaf's pin slews on the 1.3 layout beside the prediction of 1.2's table
   * - M4
     - Scan. The flop holds state of the function, so off the chains its set and clear logic cannot be tested by scan, while 1.2's scan check fails on a spare flop on a chain. Stitched next to a flop of another leaf or domain, it would need a lockup latch or risk hold in shift.
     - medium
     - The flop is stitched just ahead of the nearest scan flop of its own leaf, and takes that flop's scan input and scan enable. The scan check is given the plan, knows the flop by name, fails if it is on no chain or another spare flop is on one, and holds the longest chain within 1.02 times the shortest. The 1.3 scan definition must equal 1.2's with that flop inserted and nothing else changed.
     - ``make eco3-check-scan``, ``make eco3-scan-def`` (``eco/scan_inserted.py``), the gate-level scan bench of ``make eco3-gate``, and hold in the shift mode at the 1.3 sign-off
   * - M5
     - Reset. The spare flop's ``RESET_B`` is tied low in 1.2. Joined to the wrong reset net, bit 5 would be cleared by ``hresetn`` or kept through ``rst_core_n``, against the interface.
     - medium
     - The flop takes the reset net of the scan flop beside it on its leaf. The plan script fails unless that net, behind its buffers, is the core reset net of ``u_core_regs``.
     - ``eco/metal_plan.py``, the bench's status run (cleared by ``rst_core_n``, kept through ``hresetn``, ``trst_n`` and a self-test), which the sign-off also runs on the 1.3 netlist, and equivalence of the 1.3 netlist with the patched RTL (``make eco3-equiv``)
   * - M6
     - Hold. The new paths are short, the flop's output to its neighbour's scan input in shift above all, and no hold buffer can be added, since the placement is frozen.
     - medium
     - None unless the slack check finds a miss, which a spare delay cell of the cluster would then mend. The worst hold of 1.3 must be no lower than that of 1.2, +0.025 ns.
     - the sign-off slack check of 1.3 at the fast corner, every mode
   * - M7
     - Antennas. The new wires join spare gate inputs to nets of 1.2, and a long new wire on a low metal can break the antenna rule at those gates, where the usual repair, a diode, adds a cell.
     - low
     - Antenna faults are mended by jumpers to a higher metal alone, and no diode is added.
     - the sign-off antenna check of 1.3, and its goal ``cells_added`` 0
   * - M8
     - Four-state start. Off its reset tie, the flop powers up X in four-state simulation, and its output feeds the ``STATUS`` read data and its own next state, so an X would stay until something clears it.
     - low
     - The flop is on the core reset (M5), so it is 0 from the first ``rst_core_n``, before any access can read it.
     - the sign-off gate-level simulation of every bench run on the 1.3 netlist from random starts and from all ones, and the gate-level status run of ``make eco3-gate``, which starts from X and reads ``STATUS`` 0x9 after reset
   * - M9
     - Version codes. ``ID`` left at 0x02 or IDCODE left at ``0x10BC2001`` lets software and the test program take a 1.3 block for a 1.2 block.
     - medium
     - ``ID`` bit 8 is set in the read data while ``ID`` is read, through a spare OR beside the read pipeline. IDCODE bit 29 takes a spare NAND and bit 28 a spare inverter of the TAP's cluster, and the two cells of 1.2 that fed those bits keep their inputs and drive nothing.
     - the bench phases that read ``ID`` 0x03 and IDCODE ``0x20BC2001``, the TAP run of ``make eco3-gate`` and the ``ID`` reads of its status run, equivalence with the patched RTL, and ``make eco3-check-spares`` (the freed cells' outputs open)
   * - M10
     - Test program. One chain of 1.3 holds a flop more than in 1.2, so 1.2's scan definition loaded into a 1.3 block puts every pattern of that chain one bit out. With IDCODE unchanged, a tester that reaches the block through the TAP alone could not tell the two apart (E10).
     - medium
     - The IDCODE version field becomes 2. Test logic gives the scan definition for each release, picked by IDCODE, and 1.0 to 1.2 by the chip's own records or by ``ID``.
     - Test logic, Scan chains, and the TAP runs of M9
   * - F1
     - A lane disabled in traffic. Lane 0 stores a record of time T every fourth cycle and lane 1 a record of T+1 two edges earlier, and ``CTRL`` clears both enables before lane 0 carries T+1. The merge ignored a disabled lane's watermark, so lane 1's head was taken while lane 0's record of T was still in its L0 to L6 (3 to 8 of 24 disables on 1.3, and the same at equal times between lanes 1 and 2).
     - high
     - A lane's watermark stays in force after its enable falls until the lane holds no record, which the merge reads as the enable, two delayed copies of it and the lane's ``idle``.
     - ``test=disable`` (48 disables, each one cycle later into the stream) and the disabled lane of ``test=merge``, both checked in time order
   * - F2
     - Three lanes around the time circle. Lanes at 0, 0x55555555 and 0xAAAAAAAA, which break source rule 3, each store one record. Compared pairwise by the sign of their difference, each record lost to another, so none was written, ``STATUS.drained`` stayed 0 and no enable was taken, even once the lanes were disabled.
     - high
     - The candidates are ranked by how far their times lie after the point 2^31 ticks before the time of the lowest lane's candidate, which is total and equals the sign comparison whenever the candidates lie within 2^31 ticks after one of them (release 1.5, F4).
     - ``test=circle`` (three spreads of lane times), which expects every record out once the lanes are disabled, ``STATUS.drained`` and the next enable, and the rank proof of ``make rel15-check-rank``
   * - F3
     - Test program. Releases 1.4 and 1.5 are laid out afresh, so their chains differ from each other's and from those of 1.3, while ``ID`` and IDCODE read as in 1.3. A tester that reaches the block through the TAP alone cannot tell the three apart, as in M10.
     - medium
     - None in 1.4 or 1.5, which change no function but the merge. Test logic gives the scan definition of each release, and the test program takes 1.3, 1.4 or 1.5 from the chip's own records.
     - Test logic, Scan chains (open)
   * - F4
     - Merge rank after a long gap. With lanes 0 and 1 matching every cycle record and no record stored for 2^31 ticks after the session start, lane 1 stores a record of time 0x7FFFFFFF and lane 0 one of 0x80000001 at the same edge. The rank of 1.4 counted from the point 2^31 ticks before the last record taken, which moves only on a take, so lane 0's record was written first. The same held for any pair standing around W + 2^31 after a record of time W.
     - high
     - The reference of the rank is the time of the lowest lane's candidate, so the point 2^31 ticks before it never falls between candidates that lie within 2^31 ticks after one of them.
     - ``test=gap`` (the pair after the session start and pairs around W + 2^31 after records of time W), checked in time order, and the rank proof of ``make rel15-check-rank`` (total, and the sign order inside 2^31 ticks), which finds a counterexample on the merge of 1.4
