Integration notes
=================

``tabouret_bcr`` is handed to the chip as one hardened block in IHP SG13G2.
It takes transition records on its west edge and drives the trigger flags back from the same edge, drains matched cycle records on its east edge, and has its register port, test access, clocks and resets on the south edge.
Its outline was fixed at RTL freeze at 3,973.92 x 2,044.98 um (8.127 mm2).
The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its supply grid, and leaves TopMetal2 to the chip.
The ports and registers are specified in the interface document, and the floorplan, clocking and grid in the physical design document.

The figures below are those of release 1.5, from its release run signoff-18 (``make signoff`` on a clean checkout of commit f9590e2, SIGNOFF PASS), and from the project's steps in that run, unless a section names another run.
Releases 1.1 to 1.3 were changes made on the layout of release 1.0, and 1.4 and 1.5 are each laid out afresh; what each changes for the chip is given in a section of its own.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func, bist
     - shift, capture
     - Sinks
   * - ``clk_core``
     - 7.692 ns (130 MHz)
     - 40 ns (25 MHz)
     - lanes, merge, record buffer, output, self-test, all RAMs, and the fabric side in shift and capture
   * - ``hclk``
     - 20 ns (50 MHz)
     - held low
     - AHB-Lite slave and the fabric side of the register crossing
   * - ``tck``
     - 50 ns (20 MHz)
     - 50 ns to load SCAN_MODE, held low while the chains shift
     - TAP controller, which uses both edges

The three clocks are asynchronous to each other and need no phase relation.
The core tree is built for at most 3.0 ns of insertion and 0.6 ns of skew in every mode and corner, so that the chip can balance ``clk_core`` with the front end and the memory controller.
The block is timed with each clock pin driven as by sg13g2_buf_8, every other input as by sg13g2_buf_4, and every output loaded with 30 fF.

Clock insertion
~~~~~~~~~~~~~~~

The table gives the arrival of ``clk_core`` at the register clock pins and at the 72 RAM clock pins (``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK`` of the 18 RAMs), counted from the ``clk_core`` pin, on the layout of release 1.5.
It comes from the clock check (``make rel15-check-clocks``), which reads the block's extraction scaled to each corner as the sign-off and the hand-off views do (1.12 at slow, 0.88 at fast), and takes each arrival midway between its early and late value.
The check's table gives each of these columns.
In shift and capture the registers include the 111 fabric registers and lockup latches, which then take ``clk_core`` through the fabric clock mux, and every mode gives the same figures within 1 ps.
In release 1.5 the latest register at slow arrives at 2.438 ns, within the 3.0 ns that the tree is built for, and the skew is 0.508 ns, within 0.6 ns.

.. list-table:: ``clk_core`` arrival, release 1.5 (ns)
   :header-rows: 1

   * - Corner
     - Registers, earliest
     - Registers, mean
     - Registers, latest
     - RAM pins, earliest
     - RAM pins, latest
     - Skew
   * - slow
     - 1.930
     - 2.093
     - 2.438
     - 1.552
     - 1.843
     - 0.508
   * - typical
     - 1.234
     - 1.336
     - 1.623
     - 0.985
     - 1.190
     - 0.389
   * - fast
     - 0.816
     - 0.897
     - 1.155
     - 0.657
     - 0.811
     - 0.340

Sign-off reports the mean arrival at the register clock pins of each clock, with its own extraction.

.. list-table:: Mean clock arrival at the port registers, signoff-18 (ns)
   :header-rows: 1

   * - Clock
     - slow
     - typical
     - fast
   * - ``clk_core``, every mode
     - 2.093
     - 1.336
     - 0.897
   * - ``hclk``, func and bist
     - 0.862
     - 0.547
     - 0.370
   * - ``tck``, every mode
     - 0.721
     - 0.458
     - 0.310

Both give the same mean for ``clk_core`` at every corner, since the clock check reads the parasitics that the sign-off reads.

RAM clock advance
~~~~~~~~~~~~~~~~~

The RAM clock pins are fed ahead of the registers, which gives the 512x32 read path its margin and takes hold delay off the RAM inputs (Physical design, Core tree).
Every RAM clock pin must arrive no later than the mean of the flops that capture that RAM's read data, and at most 0.6 ns before it, at every corner and in every mode.
The feed aims at 0.3 to 0.5 ns at the slow corner.
As built, the RAM pins meet this in all four modes with these figures, which are the same in every mode:

.. list-table:: RAM clock pins ahead of their read capture flops, release 1.5 (ns)
   :header-rows: 1

   * - Corner
     - Ahead of the capture flops
     - Ahead of the register mean
     - In the feed's aim
   * - slow
     - 0.262 to 0.536
     - 0.251 to 0.542
     - 64 of 72 pins
   * - typical
     - 0.152 to 0.325
     - 0.147 to 0.351
     - 
   * - fast
     - 0.087 to 0.203
     - 0.085 to 0.240
     - 

The advance lies inside the block and needs nothing from the chip.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
   * - ``rst_core_n``
     - 200 ns, with ``clk_core`` and ``hclk`` running
     - synchronized to ``clk_core`` inside the block
   * - ``hresetn``
     - 200 ns, with ``clk_core`` and ``hclk`` running
     - synchronized to ``hclk`` inside the block
   * - ``trst_n``
     - 100 ns
     - asynchronous

Every reset asserts asynchronously and may be applied alone, and the interface document gives what each does alone.
After ``rst_core_n`` ends, ``tr_ready``, ``rec_valid`` and ``trig_flag`` stay low for 2 more ``clk_core`` cycles.
An AHB-Lite transfer is served normally from the first cycle at least 2 cycles of each clock after ``hresetn`` and ``rst_core_n`` have both ended.
While the TAP holds SCAN_MODE the reset synchronizers are bypassed, so the reset pins reach the registers directly.

The TAP has no power-on reset, so ``test_mode`` is unknown at power-up until ``trst_n`` is pulsed or the TAP passes through Test-Logic-Reset.
The chip must therefore pulse ``trst_n`` low for at least 100 ns at power-up, or hold it low in normal operation, so that the block never starts in SCAN_MODE.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers.
The outside may use up to the listed delay, and the minimum outside delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Outside input delay (ns)
     - Outside output delay (ns)
   * - west
     - ``tr_data``, ``tr_valid``, ``tr_ready``, ``trig_flag``
     - ``clk_core``
     - 3.1
     - 2.7
   * - east
     - ``rec_data``, ``rec_valid``, ``rec_last``, ``rec_ready``
     - ``clk_core``
     - 3.5
     - 3.5
   * - south
     - AHB-Lite
     - ``hclk``
     - 8
     - 9
   * - south
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 25
     - 20, ``tdo`` launched on the falling edge
   * - north, south
     - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk_core``
     - a quarter of the period, 10 in shift and capture
     - a quarter of the period, 10 in shift and capture

Every output comes from a register next to its pin.
Every input is registered next to its pin, except ``rec_ready``, which loads the output register in the cycle it arrives, and ``hsel``, ``htrans`` and ``hready``, which set the next ``hreadyout``.
``rst_core_n``, ``hresetn`` and ``trst_n`` have no budget and only their minimum lengths.

Memory controller
-----------------

The memory controller transfers a record on a lane in every cycle in which that lane's ``tr_valid`` and ``tr_ready`` are both high at the rising edge of ``clk_core``.
``tr_ready`` is a register output, and a lane keeps every record it has accepted.
The lanes run at full rate while the record buffer has room and the cycle records stored by all lanes total at most one a cycle, and the buffer keeps room while they total at most one every three cycles over the long run, provided the controller keeps the source rules of the interface document:

1. Lanes are enabled together, and their times start together at 0.
2. When a record of time T is transferred on an enabled lane, every other enabled lane transfers a record with a time later than T, or at least T on a higher-numbered lane, at one of the next 4 rising edges of ``clk_core``.
   A lane whose bus is idle is sent records without a bus-clock edge to move its time.
3. The times of the enabled lanes stay within 2^30 ticks of each other.

Bursts up to one stored record a cycle are absorbed by the record buffer, and above that a lane's ``tr_ready`` falls once its match FIFO holds more than six records.
A controller that breaks rule 2 or 3 can stall the lanes and, by rule 3, reorder records, but no stored record is lost, and every stored record is written at the latest once the lanes are disabled.
Software sets lane enables only while all lanes are disabled and drained, which clears every lane's time, and after a memory self-test it enables the lanes again and the controller restarts all of them from a common time.

Supply taps
-----------

Each rail has five tap pins on each of the north and south edges, ten a rail, on TopMetal1 bars that run in the margins outside the core.
A tap pin is 10 x 10 um, and the tap centres lie at 0.1, 0.3, 0.5, 0.7 and 0.9 of the core width.
The chip reaches the taps from its TopMetal2 straps through TopVia2.

The currents are those of the sign-off drop analysis (signoff-18) at the workload run's power, 137.6 mW at the typical corner, summed over the grid segments that leave each tap.
A rail carries 114.7 mA in all.
The power check (``make rel15-check-power`` in signoff-18) finds the workload heavier than the self-test, at 136.7 mW against 124.9 mW, so these currents stand for the heavier workload without scaling.
The last column is 1.25 times the current, the margin at which the grid is judged.

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - y in die coordinates (um)
     - x centre in die coordinates (um)
     - Current (mA)
     - At 1.25 times (mA)
   * - ``VSS``
     - south
     - 2.02 to 12.02
     - 405.455
     - 12.9
     - 16.2
   * - ``VSS``
     - south
     - 2.02 to 12.02
     - 1,196.210
     - 13.1
     - 16.4
   * - ``VSS``
     - south
     - 2.02 to 12.02
     - 1,986.960
     - 12.9
     - 16.2
   * - ``VSS``
     - south
     - 2.02 to 12.02
     - 2,777.710
     - 11.3
     - 14.1
   * - ``VSS``
     - south
     - 2.02 to 12.02
     - 3,568.465
     - 7.6
     - 9.6
   * - ``VDD``
     - south
     - 18.02 to 28.02
     - 405.455
     - 12.7
     - 15.9
   * - ``VDD``
     - south
     - 18.02 to 28.02
     - 1,196.210
     - 13.7
     - 17.2
   * - ``VDD``
     - south
     - 18.02 to 28.02
     - 1,986.960
     - 12.9
     - 16.1
   * - ``VDD``
     - south
     - 18.02 to 28.02
     - 2,777.710
     - 11.4
     - 14.3
   * - ``VDD``
     - south
     - 18.02 to 28.02
     - 3,568.465
     - 7.3
     - 9.1
   * - ``VDD``
     - north
     - 2,016.96 to 2,026.96
     - 405.455
     - 12.2
     - 15.2
   * - ``VDD``
     - north
     - 2,016.96 to 2,026.96
     - 1,196.210
     - 13.3
     - 16.6
   * - ``VDD``
     - north
     - 2,016.96 to 2,026.96
     - 1,986.960
     - 13.0
     - 16.3
   * - ``VDD``
     - north
     - 2,016.96 to 2,026.96
     - 2,777.710
     - 11.0
     - 13.8
   * - ``VDD``
     - north
     - 2,016.96 to 2,026.96
     - 3,568.465
     - 7.2
     - 9.0
   * - ``VSS``
     - north
     - 2,032.96 to 2,042.96
     - 405.455
     - 12.5
     - 15.6
   * - ``VSS``
     - north
     - 2,032.96 to 2,042.96
     - 1,196.210
     - 12.8
     - 15.9
   * - ``VSS``
     - north
     - 2,032.96 to 2,042.96
     - 1,986.960
     - 13.0
     - 16.3
   * - ``VSS``
     - north
     - 2,032.96 to 2,042.96
     - 2,777.710
     - 10.9
     - 13.7
   * - ``VSS``
     - north
     - 2,032.96 to 2,042.96
     - 3,568.465
     - 7.6
     - 9.5

At 70% of TopVia2's limit of 10 mA a cut, the busiest tap (17.3 mA at 1.25 times) needs at least three TopVia2 cuts, and a 10 x 10 um pin holds 25.

The two bars of an edge are 16 um apart centre to centre.
The chip's TopMetal2 straps above them must keep the kit's TM2.bR spacing of 5 um wherever one is wider than 5 um and they run side by side for over 50 um, so straps centred on the two bars can be at most 11 um wide.

IR drop
~~~~~~~

The static drop of each rail must stay under 2% of the supply at 1.25 times the heavier workload, from the chip's supply to the farthest cell.
The block's share is its own drop from the taps inward, which sign-off measured with every tap of a rail held at one potential.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop at the workload, signoff-18
     - Block's drop at 1.25 times
     - Left to the chip up to the taps, at 1.25 times
   * - ``VDD``
     - 5.60 mV (0.467%)
     - 7.00 mV (0.583%)
     - 17.0 mV (1.42%)
   * - ``VSS``
     - 6.42 mV (0.535%)
     - 8.03 mV (0.669%)
     - 16.0 mV (1.33%)

The last column is what the chip's grid may drop from its supply up to the taps, with the taps carrying 1.25 times the currents above.
The taps of a rail should see the same drop, because the block's figures assume one potential at all ten.
The power check also finds the busiest grid segment at 52% of its DC current limit on ``VDD`` and 56% on ``VSS``, at 1.25 times the current, where 70% is the bar; both are 0.44 um Metal1 rails beside a RAM row's gap.

Test access
-----------

The TAP, the scan chains and the memory self-test are described in the test logic document, which gives the TAP instructions, the scan test procedure and the self-test procedure.
For the chip they come down to these rules:

1. ``trst_n`` is pulsed low at power-up or held low in normal operation (see Resets).
2. ``scan_en`` is held low in normal operation.
   When high, it opens every clock gate and turns every flop to its scan input.
3. A scan tester needs ``clk_core``, ``hclk``, ``rst_core_n``, ``hresetn``, ``scan_en``, ``scan_in``, ``scan_out`` and the TAP pins.
   It stops ``hclk`` and ``tck`` low while the chains shift at 25 MHz on ``clk_core``.
4. The memory self-test needs only the TAP pins and ``clk_core`` at speed (Test logic, Running the self-test).
   While it runs, ``tr_ready``, ``rec_valid`` and ``trig_flag`` stay low and the lane enables are cleared.
5. The TAP has no boundary-scan register, its IDCODE no manufacturer code and its ``tdo`` no enable (Test logic, TAP controller), so a chip that brings the port to its pins adds these.

Hand-off views
--------------

``make rel15-handoff`` builds the views of release 1.5 into ``build/rel15/handoff`` from its final layout, with the spare map beside them, and ``make rel15-check-views`` reads each of them back as the chip would.
The folder holds the views and two stamps alone, and no view names a path of the machine that built it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``tabouret_bcr.gds``
     - the routed block merged with the kit's cell and RAM layouts, top cell ``tabouret_bcr``, the file that sign-off's DRC and LVS read
   * - LEF
     - ``tabouret_bcr.lef``
     - outline, signal pins, ``VDD`` and ``VSS`` tap pins on TopMetal1, obstructions on Metal1 to Metal5 and TopMetal1
   * - Liberty
     - ``tabouret_bcr_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing model of each corner, written from the func constraints
   * - netlist
     - ``tabouret_bcr.v``
     - routed gate-level Verilog with the scan chains stitched and the RAMs as instances
   * - SPEF
     - ``tabouret_bcr_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - OpenROAD's extraction of the final layout, with capacitance scaled by 1.12 at slow and 0.88 at fast, as sign-off scales it
   * - SDC
     - ``tabouret_bcr_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - one flat file for each mode, with driving cells named without a library, so that each reads at any corner

The pin order (``flow/pin_order.tsv``, that of release 1.0) and the scan definition (``doc/scan_chains_1.5.def``) are committed views.
Each says that it is generated and by what, sign-off compares each with the one built from the checkout, and only ``make renew-pin-order`` and ``make rel15-renew-scan-def`` change them.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Read back by
     - Result on the hand-off of rel15-6, against the timing of signoff-18
   * - GDS
     - ``scripts/check_gds.py``
     - one top cell, outline equal to the die, no TopMetal2 layer, every cell defined, the same file as sign-off reads
   * - LEF
     - ``scripts/check_lef.py``
     - CLASS BLOCK, SIZE 3973.92 BY 2044.98, all 759 signal pins on the edge, layer and place of the pin order and the netlist's ports, ten tap pins a rail where the grid puts them, obstructions over the die on Metal1 to Metal5 and TopMetal1
   * - SDC and SPEF
     - ``scripts/check_sdc.tcl`` in OpenSTA
     - no name that matches nothing, and sign-off's worst setup and hold slack within 4.6 ps in every mode at every corner (tolerance 5 ps)
   * - folder
     - ``scripts/check_portable.py``
     - the fourteen views, the spare map and two stamps, with no machine path

The LEF's obstructions cover the die on the same layers as the signal pins and the tap pins, so the chip's router must accept pins inside an obstruction.

Timing models
~~~~~~~~~~~~~

Each model is compared with the flat routed block at its corner, both timed in OpenSTA under the block's own port constraints and without driving cells (``scripts/check_model.tcl``).
The comparison takes the worst port of each interface for input setup and hold and for the output's latest and earliest arrival.
A model may give at most 3 ps more slack than the flat block, since that would hide a miss at the chip, and at most 50 ps less.

.. list-table:: Model less flat slack on the hand-off of rel15-6, timed against signoff-18 (ps)
   :header-rows: 1

   * - Interface
     - Check
     - slow
     - fast
     - typical
   * - west
     - input setup, hold
     - +0.8, -0.4
     - -0.1, +0.3
     - +0.8, -0.9
   * - west
     - output latest, earliest
     - -8.3, +0.3
     - -2.0, 0.0
     - -4.1, +0.5
   * - east
     - input setup, hold
     - -1.4, -0.5
     - -0.1, -0.2
     - +0.3, -0.8
   * - east
     - output latest, earliest
     - -5.0, -0.8
     - -0.1, 0.0
     - -1.1, -0.3
   * - AHB-Lite
     - input setup, hold
     - -1.1, -6.3
     - -0.4, 0.0
     - -0.9, -1.5
   * - AHB-Lite
     - output latest, earliest
     - -0.4, -0.3
     - -0.2, 0.0
     - +0.1, -0.3
   * - TAP
     - input setup, hold
     - -1.2, -0.2
     - +0.2, -0.1
     - +0.2, -0.2
   * - TAP
     - ``tdo`` latest, earliest
     - -0.1, -0.9
     - +0.8, -1.1
     - +0.6, -1.0

Over every port the model is at most 1.5 ps more optimistic than the flat block, on the setup of ``tr_data[505]`` at slow, and at most 8.3 ps more pessimistic, on the latest output ``tr_ready[3]`` at slow.
The models' clock-to-output arcs carry no derate, so the chip applies its own 5% derate to them, while the setup and hold arcs already hold the block's derates.
``haddr[1:0]`` and ``htrans[0]`` reach nothing inside and have no arc, and the resets have no arc, because their bounds do not follow the clock latency.

The models are written from the func constraints and hold for the bist mode too, whose constraints are the same.
No model is written for shift and capture: the chip times scan from the netlist, the SPEF and the SDC of those modes.

Open items
----------

1. Cell density by region at placement is 0.728, 0.721, 0.714 and 0.705 in the lane 3 address, lane 3 start-time, lane 2 start-time and lane 1 address thirds of release 1.5, spares included, against the 0.70 bar (``make rel15-check-density``).
   It stands in ``signoff/pending`` under ``rel15-check-density``, as the three regions of 1.0 over the bar stand under ``check-density``.
   The routed layout of 1.0 met timing, hold, the clock limits and sign-off with it (run record Cell density by region), and so does that of 1.5 (signoff-18).
2. Mutants of sign-off's mutation check survive because no test at the ports under the interface's rules shows them (run record Surviving mutants).
   The mutation check itself passes (28 of 30 and 19 of 20 in signoff-18).
3. The scan enable tree is not timed by the mode constraints.
   The test procedure changes ``scan_en`` only with every clock stopped, and ``make rel15-check-scan-enable`` holds the tree's longest delay, 11.029 ns at slow on the slow corner's parasitics, to 20 ns (Test logic, Shift and capture).
4. Releases 1.4 and 1.5 read the IDCODE and ``ID`` of release 1.3, while their scan chains differ (Release 1.4, Release 1.5).
5. In release 1.5, 19 tree buffers and 3 registers of the clock tree still stand across a RAM row from their driver, where their tree has no net of their depth with room on their side within reach; the tree meets its limits with them (Clock insertion; run record Release 1.5).

Release 1.1
-----------

Release 1.1 gives each predicate a trigger-only bit (``PRED_CTRL`` bit 1, reset 0), and the ``ID`` register reads version 0x02 in bits 15:8 (0x01 in release 1.0).
A match of a trigger-only predicate raises its trigger flag at the same latency as before and counts in ``HITS``, but it does not by itself send the cycle record to the match FIFO and the record buffer (Interface, Predicates).
The front end may therefore set the bit on predicates that it uses only as triggers on frequent bus events, such as a polling loop or a status read.
Their matches then cost nothing at the record output, and only stored records count against the rate of one record every three cycles (Memory controller).
With every trigger-only bit 0 the block behaves at its ports and registers as release 1.0, apart from ``ID``.
The TAP's IDCODE stays ``0x10BC2001`` in releases 1.0 to 1.2, so software tells these releases apart by ``ID``.

The ports, the pins and their order, the outline and the LEF abstract do not change, so the block takes the same place and connections in the chip.
The views that follow from the gates and the layout are new: the Liberty timing models, the netlist, the SPEF, the SDC of each mode, the GDS and the scan definition.
The SDC is written from the same constraints, on the 1.1 layout, and the scan chains keep their ports and gain the 40 trigger-only flops (Test logic, Scan chains), so the scan patterns are generated again from the 1.1 netlist.

The table gives the figures of releases 1.0 and 1.1.
Those of the 1.1 layout (ECO run eco1-8, commit fa9684a) come from its whole sign-off signoff-eco1-2 and the project's own checks on it, run in the work tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup and hold, worst of every mode and corner
     - +0.1755 ns, +0.0250 ns
     - +0.1755 ns, +0.0250 ns
   * - ``clk_core`` insertion at slow (func, shift)
     - 2.634 ns, 2.740 ns
     - 2.621 ns, 2.746 ns
   * - mean ``clk_core`` arrival at the port registers, slow
     - 2.576 ns
     - 2.569 ns
   * - power, full-rate workload, typical
     - 137.85 mW
     - 138.3 mW
   * - scan chains
     - 2,121 to 2,122 flops
     - 2,121 to 2,130 flops
   * - scan-enable tree at slow
     - 10.919 ns
     - 11.015 ns

A chip that was timed with the 1.0 models is timed again with those of 1.1, whose input and output arcs move by the few picoseconds that the table shows at the clock root.

Release 1.2
-----------

Release 1.2 is the tape-out database.
It is release 1.1's final layout with 146 clusters of spare cells added in free sites (Physical design, Spare cells), so that a later fix can be made in the metal layers alone.
Its function, ports, registers, ``ID`` (version 0x02) and every placed cell of 1.1 are unchanged, and the spares are tied, their outputs open and their flops off the scan chains.

The ports, the pins and their order, the outline and the LEF abstract do not change, and neither do the scan chains: ``doc/scan_chains_1.2.def`` equals ``doc/scan_chains_1.1.def`` below its title line, so the scan patterns of 1.1 stand.
The GDS, netlist, SPEF and Liberty timing models of 1.2 replace those of 1.1, since the spares add cells, tie nets and the rerouted neighbours.
``make eco2-handoff`` builds them into ``build/eco2/handoff``, with the spare map ``tabouret_bcr_spares.tsv`` (name, cell, place, region and cluster of every spare) for the chip's own records of metal-only changes.

Release 1.3
-----------

Release 1.3 is a metal-only change on release 1.2's final layout, made with 13 of its spare cells.
Every cell of 1.2, fill included, stays in its place, and only Metal1 to Metal5 and Via1 to Via4 change.
The two cells of 1.2 that drove bits 28 and 29 of IDCODE keep their inputs and drive nothing.

For software, ``ID`` reads version 0x03 (0x0BC2_030A with NPRED 10), and ``STATUS`` bit 5 (buffer was full, write 1 to clear) shows that the record buffer has been full since software last cleared it (Interface, Buffer was full).
Every other register, and the block at its ports, behave as in 1.2.
For test, IDCODE reads ``0x20BC2001``, and the flop of bit 5 is on a scan chain, which is one flop longer than in 1.2.
The scan patterns are therefore generated again from the 1.3 netlist and ``doc/scan_chains_1.3.def``, and the test program picks the scan definition by IDCODE (Test logic, Scan chains).

Only the masks of Metal1 to Metal5 and Via1 to Via4, with their fill, are made again, and the base-layer masks of 1.2 serve.
``make eco3-check-layers`` (``eco/mask_layers.py``) compares the 1.3 GDS with 1.2's layer by layer, lists the mask layers that changed and fails on a change of any other layer.
The ports, the pins and their order, the outline and the LEF abstract do not change, and the view check holds the LEF's pins equal to those of 1.0.
``make eco3-handoff`` builds the views of 1.3 into ``build/eco3/handoff``: the GDS, LEF, Liberty timing models, netlist, SPEF, SDC and the spare map, which gives the function of each used spare and the two freed cells.
They and the scan definition of 1.3 replace those of 1.2, and a chip timed with the 1.2 models is timed again with those of 1.3.

Release 1.4
-----------

Release 1.4 mends two faults of the merge, and the block is laid out again from its RTL.
For software, a lane disabled in traffic no longer lets a later record of another lane be written before its own earlier ones, and records whose times stand more than 2^31 ticks apart, which source rule 3 rules out, are written at the latest once the lanes are disabled (Interface, Merge and record output).
Every register, ``ID`` (version 0x03) and IDCODE (``0x20BC2001``) read as in release 1.3.

The flow of release 1.0 lays out the patched RTL of 1.4 inside the outline frozen with the RTL, and the spare cells of release 1.2 are added to its final layout as in 1.2 (Physical design, Release 1.4 as made).
The outline, the ports, the pins and their order, the RAM places and the supply grid and taps are those of 1.0, so the block takes the same place and connections in the chip.
The floorplan check and the sign-off hold the pins to the pin order committed with 1.0.
Every mask is made again, since every cell may have moved.
``make rel14-handoff`` builds the views of 1.4 into ``build/rel14/handoff``: the GDS, LEF, Liberty timing models, netlist, SPEF, SDC of each mode and the spare map.
They replace all views of 1.3, and a chip timed with the 1.3 models is timed again with those of 1.4.
The scan chains are stitched anew (``doc/scan_chains_1.4.def``), so the scan patterns are generated again from the 1.4 netlist.
Because IDCODE is that of 1.3, the test program cannot tell 1.4 from 1.3 at the TAP and takes the release from the chip's own records (Test logic, Scan chains).

The tree of 1.4 is shorter than that of releases 1.0 to 1.3, so the chip balances ``clk_core`` again against the arrival table (Clock insertion).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (eco3-7)
     - Release 1.4 (signoff-16)
   * - setup and hold, worst of every mode and corner
     - +0.133 ns, +0.025 ns
     - +0.267 ns, +0.029 ns
   * - mean ``clk_core`` arrival at the port registers, slow
     - 2.576 ns in release 1.0 and 2.569 ns in 1.1 (not read for 1.3)
     - 2.052 ns
   * - ``clk_core`` insertion at slow
     - 2.754 ns, read on nominal parasitics
     - 2.252 ns, read on the slow corner's
   * - power, full-rate workload, typical
     - 138.3 mW
     - 138.7 mW
   * - scan chains
     - 2,121 to 2,130 flops
     - 2,126 to 2,127 flops
   * - scan-enable tree at slow
     - 11.021 ns, read on nominal parasitics
     - 8.800 ns, read on the slow corner's

Release 1.5
-----------

Release 1.5 mends a fault of the merge that release 1.4 brought in, and the block is laid out again from its RTL.
For software, two records a few ticks apart are written in time order however long ago the last record was written; in 1.4 a pair standing around 2^31 ticks after the last record written could leave in the wrong order (Interface, Merge and record output).
Every register, ``ID`` (version 0x03) and IDCODE (``0x20BC2001``) read as in releases 1.3 and 1.4.

The flow of release 1.0 lays out the patched RTL of 1.5 inside the outline frozen with the RTL, with clock steps of its own before its first global route and a repair stage of its own on the routed database, and the spare cells of release 1.2 are added to its final layout as in 1.2 (Physical design, Release 1.5 as made).
The outline, the ports, the pins and their order, the RAM places and the supply grid and taps are those of 1.0, so the block takes the same place and connections in the chip.
Every mask is made again, since every cell may have moved.
``make rel15-handoff`` builds the views of 1.5 into ``build/rel15/handoff``, and they replace all views of 1.4: a chip timed with the 1.4 models is timed again with those of 1.5.
The scan chains are stitched anew (``doc/scan_chains_1.5.def``), so the scan patterns are generated again from the 1.5 netlist, and the test program takes the release from the chip's own records, since IDCODE is that of 1.3 and 1.4 (Test logic, Scan chains).

The block's own figures in the sections above are those of 1.5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff-16)
     - Release 1.5 (signoff-18)
   * - setup and hold, worst of every mode and corner
     - +0.267 ns, +0.029 ns
     - +0.086 ns, +0.039 ns
   * - mean ``clk_core`` arrival at the port registers, slow
     - 2.052 ns
     - 2.093 ns
   * - ``clk_core`` insertion at slow
     - 2.252 ns
     - 2.438 ns
   * - power, full-rate workload, typical
     - 138.7 mW
     - 137.6 mW
   * - scan chains
     - 2,126 to 2,127 flops
     - 2,124 to 2,125 flops
   * - scan-enable tree at slow
     - 8.800 ns
     - 11.029 ns
