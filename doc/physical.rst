Physical design
===============

``tabouret_bcr`` is placed flat as one rectangle, twice as wide as it is tall, with the four lanes stacked from north to south and the data flowing from west to east.
Transition records enter on the west edge, the lane bands run east past their table RAMs, the merge and the register logic sit in a column east of the lanes, and the record buffer and the output stage fill the east end.
Signals use Metal1 to Metal5, the supply grid uses Metal5 and TopMetal1, and TopMetal2 belongs to the chip.

Coordinates on this page are in um from the lower-left corner of the core unless die coordinates are named.
The core lies 10.08 um inside the die on the west and east and 34.02 um (nine rows) on the north and south, where the supply bars run.
Figures marked as estimates rest on the kit's typical data, on assumed wire loads or on an estimated cell area, and the routed design's figures replace them.

Floorplan
---------

Outline
~~~~~~~

The core holds the 18 RAMs and the cells at 62% utilization, counted as cells and RAMs over the core area.
The outline was fixed at RTL freeze by this derivation with the synthesized cell area in place of the first estimate of 2.4 mm2.
The synthesized netlist at NPRED = 10 has 105,788 cells, the RAMs included, and 33,998 flops.
Less the 7,566 buffers that layout builds again, and with every flop outside the TAP counted as its scan flop sg13g2_sdfrbpq_1, its cells take 2,791,892 um2.
The figures on this page use the frozen outline.
The floorplan script still derives the outline from the synthesized cell area on every run, and after the freeze the result rests on the sign-off goal for the die area, which holds it to 8,126,000 to 8,127,000 um2.
The figures fixed at the freeze (die 3,973.92 x 2,044.98 um, core 3,953.76 x 1,976.94 um) are the outline from then on, and a later derivative of the block writes them into its floorplan as fixed figures rather than deriving them again.
Release 1.1 is an edit of release 1.0's layout, so it keeps this outline without running the floorplan, and its sign-off holds it unchanged from 1.0 (frozen outline).

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - RTL freeze
     - Source
   * - 256x32 RAM
     - 702.83 x 136.97 um, 12
     - same
     - RAM LEF
   * - 512x32 RAM
     - 685.49 x 219.77 um, 6
     - same
     - RAM LEF
   * - RAM area
     - 2.059 mm2
     - 2.059 mm2
     - 12 x 96,267 + 6 x 150,650 um2
   * - cell area
     - 2.4 mm2 (estimate)
     - 2.792 mm2
     - synthesized netlist less its buffers, scan flops counted
   * - core area at 62%
     - 7.192 mm2
     - 7.824 mm2
     - (RAMs + cells) / 0.62
   * - core height
     - 1,897.56 um (502 rows)
     - 1,976.94 um (523 rows)
     - sqrt(area / 2), rounded to 3.78 um rows
   * - core width
     - 3,795.36 um
     - 3,953.76 um (8,237 sites)
     - twice the height, rounded to 0.48 um sites
   * - core box in die coordinates
     - (10.08, 34.02) to (3,805.44, 1,931.58)
     - (10.08, 34.02) to (3,963.84, 2,010.96)
     - core offset by the margins
   * - die
     - 3,815.52 x 1,965.60 um
     - 3,973.92 x 2,044.98 um
     - core plus margins
   * - die area
     - 7.500 mm2
     - 8.127 mm2
     - die width x height
   * - utilization as drawn
     - 61.9%
     - 62.1% (4,850,992 / 7,816,346 um2)
     - (RAMs + cells) / core as drawn

Regions
~~~~~~~

The height is four lane bands and two RAM rows.
A RAM row is a mirrored pair of 256x32 RAMs, 2 x 136.97 um plus a 5 um gap (278.94 um), so each band is (1,976.94 - 2 x 278.94) / 4 = 354.77 um tall.
The die middle (y = 988.47) falls on the border between the lane 1 and lane 2 bands, where no RAM lies.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - west strip
     - 0 to 450
     - full height, a quarter for each lane
     - lane input register (L0), time and strobe edges (L1), protocol machine (L2), trigger flag output registers
   * - lane 0 band
     - 450 to 2,598.91
     - 1,622.18 to 1,976.94
     - table read capture, bypass, comparators, record assembly, trigger flag launch and repeaters
   * - RAM row A
     - 450 to 2,598.91
     - 1,343.24 to 1,622.18
     - lane 0 RAMs over lane 1 RAMs
   * - lane 1 band
     - 450 to 2,598.91
     - 988.47 to 1,343.24
     - as lane 0
   * - lane 2 band
     - 450 to 2,598.91
     - 633.71 to 988.47
     - as lane 0
   * - RAM row B
     - 450 to 2,598.91
     - 354.77 to 633.71
     - lane 2 RAMs over lane 3 RAMs
   * - lane 3 band
     - 450 to 2,598.91
     - 0 to 354.77
     - as lane 0
   * - merge column
     - 2,598.91 to 3,133.52
     - full height
     - east ends of the match FIFOs, merge, core registers, register crossing, AHB-Lite slave, TAP, BIST controller and fabric clock mux (the last four near the south edge)
   * - record buffer column
     - 3,133.52 to 3,819.01
     - full height
     - six 512x32 RAMs in three mirrored pairs, with read capture and collars in four channels
   * - output strip
     - 3,819.01 to 3,953.76
     - full height
     - output register and beat selection at mid height

The west strip (450 um) and the output strip (135 um) are fixed, and the merge column takes whatever width the outline leaves between the table rows and the record buffer, 534.61 um at this outline.
The RAMs stand up to 0.42 um east of their planned x (see RAM placement), which leaves the output strip 134.75 um wide in the layout.
Within a band the table RAMs stand west to east as address, attributes and start time.
The address comparators and the low data half sit beside the address RAM, the attribute comparators and the high data half beside the attribute RAM, and the match FIFO and record assembly beside the start-time RAM, with the FIFO reaching into the merge column.

The record buffer column stacks, from north to south, a channel, slices 0 and 1, a channel, slices 2 and 3, a channel, slices 4 and 5, and a channel.
The three pairs take 3 x (2 x 219.77 + 5) = 1,333.62 um, which leaves four channels of 160.83 um.
Every RAM turns its pin edge to a channel, so the two middle channels serve two RAMs each.

RAM placement
~~~~~~~~~~~~~

The floorplan script finds the RAMs by master and instance name and stops on any RAM that it has no place for.
In R0 the RAM pins lie on the south edge, and MX (FS in DEF) turns them north.
A pair puts its non-pin edges face to face, 5 um apart, so every pin edge faces the logic that uses it.
The three RAMs of a lane are planned 20 um apart from x = 450, and the record RAMs 135 um from the east edge of the core.
The macro placer then moves each RAM east to align its pins with the routing tracks, by 0.32 to 0.42 um for the table RAMs and 0.25 um for the record RAMs, so in the layout the RAMs of a row stand 20.05 um apart at the x below.

.. list-table::
   :header-rows: 1

   * - Instances
     - x of lower-left corner (um)
     - y of lower-left corner (um)
     - Orientation
   * - lane 0 ``u_table_addr``, ``u_table_attr``, ``u_table_time``
     - 450.32, 1,173.20, 1,896.08
     - 1,485.21
     - MX, pins north
   * - lane 1, same three
     - as lane 0
     - 1,343.24
     - R0, pins south
   * - lane 2, same three
     - as lane 0
     - 496.74
     - MX, pins north
   * - lane 3, same three
     - as lane 0
     - 354.77
     - R0, pins south
   * - record slice 0
     - 3,133.52
     - 1,596.34
     - MX, pins north
   * - record slice 1
     - 3,133.52
     - 1,371.57
     - R0, pins south
   * - record slice 2
     - 3,133.52
     - 990.97
     - MX, pins north
   * - record slice 3
     - 3,133.52
     - 766.20
     - R0, pins south
   * - record slice 4
     - 3,133.52
     - 385.60
     - MX, pins north
   * - record slice 5
     - 3,133.52
     - 160.83
     - R0, pins south

The gap between the attribute and start-time RAMs of row B (x = 1,876.03 to 1,896.08) is the one nearer the die middle, and it carries the core clock trunk from the south pin.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Placement
   * - west
     - ``tr_data``, ``tr_valid``, ``tr_ready``, ``trig_flag`` (560 at NPRED = 10)
     - Metal3
     - lane k in the k-th quarter from the north, from north to south its flags from the highest, ``tr_ready``, ``tr_valid`` and ``tr_data`` from bit 127
   * - east
     - ``rec_ready``, ``rec_valid``, ``rec_last``, ``rec_data[63:0]``
     - Metal3
     - 4.2 um apart about the die middle (y = 988.47), from y = 852.18 to 1,129.38
   * - south
     - ``scan_en``, ``clk_core``, ``rst_core_n``
     - Metal2
     - 1.92 um apart, ``clk_core`` at x = 1,885.92, the Metal2 track nearest the middle of the row B gap (1,886.06)
   * - south
     - AHB-Lite (92) and TAP (5)
     - Metal2
     - evenly below the merge column, about 5.5 um apart, from x = 2,604.00 to 3,128.16
   * - south
     - ``scan_in[15:8]``, ``scan_out[15:8]``
     - Metal2
     - below the middle of each eighth of the core width (494.22 um)
   * - north
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal2
     - above the middle of each eighth of the core width
   * - north, south
     - ``VDD``, ``VSS`` taps
     - TopMetal1
     - on the edge bars (see Power grid)

A lane's quarter of the west edge, 494.24 um, spans its band and the half of each neighbouring RAM row that faces it.
Its 128 + 2 + NPRED pins are spread evenly over the quarter, 3.53 um apart at NPRED = 10 and 3.48 um at NPRED = 12, and each pin is then moved to the nearest free Metal3 track (0.42 um), at least three tracks (1.26 um) from its neighbours.
At NPRED = 10 the pins of lanes 0 to 3 span y = 1,484.28 to 1,975.26, 990.36 to 1,480.92, 496.02 to 986.58 and 1.68 to 492.66.
Each lane's pins face its own band, so no lane's port wiring crosses another lane's band.
Every pin is 1 um long on the die boundary.

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Size
     - Reason
   * - halo around every RAM
     - 2.6 um, rows cut
     - room for the router to reach the RAMs' Metal2 pins (372 to 376 a RAM at a mean pitch of 1.9 um), and at least 1.8 um of PWell between the RAM's NWell and the first row's (rule NW.b1)
   * - RAM rows A and B and each record pair
     - the whole row or pair, 2.6 um wider, hard placement blockage
     - no useful rows in the 5 um gap of a pair or the 20.05 um gaps of a row
   * - over the RAMs
     - Metal1 to Metal4 blocked by the RAM
     - Metal5 is the only signal layer over a RAM, shared with the RAM straps

The gaps between the RAMs of a row are routing channels of 41 Metal2 and 41 Metal4 tracks each.
No signal needs to cross a RAM row between x = 450.32 and 2,598.91 except the clock trunk, because the register bus, the BIST broadcast, scan enable and the resets reach every band from the merge column and the west strip.

Global placement targets 70% density, and the placement run reports a density map per region.
No region may exceed 70% cell density over its free area, to leave room for the tree, the repair and the hold buffers.
The free area of the core (core less RAMs) is 5.757 mm2, so the synthesized cells fill 48.5% of it on average.

.. list-table::
   :header-rows: 1

   * - Region
     - Free area before halos (mm2)
   * - west strip
     - 0.890
   * - one lane band, x = 450 to 2,598.91
     - 0.762
   * - start-time RAM third of one band
     - 0.249
   * - merge column
     - 1.057
   * - record buffer channels, all four
     - 0.441
   * - output strip
     - 0.266

Clocking
--------

Domains and modes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Domain
     - func, bist
     - shift, capture
   * - ``clk_core``
     - lanes, merge, record buffer, output, core registers, BIST controller, all RAM clock pins
     - 7.692 ns
     - 40 ns, and also clocks the fabric domain
   * - ``hclk``
     - AHB-Lite slave, fabric side of the register crossing
     - 20 ns
     - held low
   * - ``tck``
     - TAP controller, rising and falling edges
     - 50 ns
     - 50 ns

The clocks are asynchronous to each other.
In ``shift`` and ``capture`` the TAP holds SCAN_MODE, whose ``test_mode`` output selects ``clk_core`` at the fabric clock mux and bypasses the reset synchronizers.
``shift`` has ``scan_en`` high and ``capture`` has it low, and both run ``clk_core`` at the 25 MHz tester rate.
``bist`` clocks as ``func`` while the BIST controller drives the RAM test ports.

Test clock mux, clock gates and lockup latches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric clock mux ``u_fabric_clock_mux`` (sg13g2_mux2_2 in ``bcr_clock_mux``) sits in the merge column beside the AHB-Lite slave.
It passes ``hclk`` when ``test_mode`` is low and a branch of the core tree when it is high, and adds about 0.33 ns at the slow corner with 50 fF.
The fabric subtree is built first, and its delay from the mux input is given to the core tree as that sink's insertion, so the fabric registers are balanced with the core registers in ``shift`` and ``capture``.

The predicate registers are clocked through ``bcr_clock_gate`` (sg13g2_slgcp_1), one gate for each register word, which adds about 0.35 ns at the slow corner with 50 fF.
The tree builder balances gated and ungated sinks, and the gate's test enable opens it whenever ``scan_en`` is high, so gated registers shift.

A lockup latch (sg13g2_dllrq_1) is inserted wherever a chain passes between the core and fabric domains.
Latches are sinks of the tree like the flops and count in its skew.

Core tree
~~~~~~~~~

The core tree is rooted at the die middle, core (1,976.88, 988.47), on the border of the lane 1 and lane 2 bands.
It is fed from the ``clk_core`` pin at x = 1,885.92 on the south edge by a trunk that climbs through the lane 3 band, the row B gap and the lane 2 band and turns east to the root, about 1.08 mm.
The flow does not place the root there: the tree builder places the root buffer itself, and in the layout it stands at about core (2,015, 835) in the lane 2 band, 153 um south of the middle, which shortens the trunk to about 0.96 mm.
From the root the tree spreads into the lane 1 and lane 2 bands and east into the merge and record buffer columns, and it reaches the lane 0 and lane 3 bands through the RAM row gaps, the west strip and the merge column, since no buffer can stand in a RAM row.

.. list-table::
   :header-rows: 1

   * - Limit
     - Figure
     - Applies to
   * - insertion
     - at most 3.0 ns
     - every sink, RAM clock pins included, in every mode and corner
   * - skew
     - at most 0.6 ns
     - every flop and latch, in every mode and corner
   * - RAM clock pins
     - no later than the mean arrival at the RAM's read capture flops, and at most 0.6 ns before it
     - A_CLK, B_CLK, A_BIST_CLK and B_BIST_CLK of all 18 RAMs (72 pins), in every mode and corner
   * - leaf fan-out
     - at most 8 sinks
     - every clock buffer and gate
   * - port registers
     - within 0.5 ns of the mean arrival
     - registers on port paths (sign-off clock check for a design with macros)

The RAM clock pins form their own group for two reasons.
The 512x32 read data arrives 6.6 ns after the clock at the slow corner, and an early RAM clock gives the read path 0.24 to 0.43 ns more slack (see RAM read paths).
The RAM inputs hold for up to 1.0 ns after the clock at the slow corner, and the same advance removes that much of the hold delay at every RAM input.
The advance is kept out of the skew limit, because a 0.4 ns offset inside a 0.6 ns window would leave 0.2 ns for more than 30,000 flops, where trees of this size on the kit spread 0.27 to 0.35 ns.

The clock feed aims at an advance of 0.3 to 0.5 ns at the slow corner.
The advance is made of buffer delay, so it shrinks by about half from the slow to the fast corner, and no buffered feed can hold one window at both.
The bound above is therefore what the timing needs at every corner: a RAM pin that came after its capture flops would take the read path's margin, and one more than the skew limit ahead would open a hold window that the 0.6 ns limit does not cover.
The RAM paths' setup and hold stay with the sign-off slack at every corner, and their hold cells with the 2% share.

With at most eight sinks a leaf, the synthesized netlist's 33,998 flops need at least 4,250 leaf drivers and about 610 more buffers above them.

.. list-table::
   :header-rows: 1

   * - Insertion to the farthest sink, slow corner (estimate)
     - Length
     - Delay
   * - trunk, south pin to root
     - 1.08 mm
     - 0.54 ns
   * - root to the north-west end of the west strip
     - 2.97 mm
     - 1.48 ns
   * - branch points and the region tree (two levels)
     - 
     - 0.40 ns
   * - leaf driver with eight sinks
     - 
     - 0.20 ns
   * - total
     - 
     - 2.62 ns

The table takes sg13g2_buf_16 repeaters every 500 um on minimum-width wire, which gives about 0.5 ns a mm with the kit's correlated wire figures for clock nets (about 2.5 ohm and 0.15 fF a um).
The gated predicate registers lie at most about 2.5 mm from the root, and a gate takes the place of one buffer level (0.35 ns against about 0.2 ns), which brings them to about 2.5 ns.
The estimate leaves about 0.38 ns under the 3.0 ns limit, and the clock script reports insertion for each region with the farthest sinks first.

Scan chains
~~~~~~~~~~~

The 16 chains are stitched by placement.
The placed scan flops are split at their median height into a north and a south half, and each half from west to east into eight columns of equal flop count.
Chain c takes column c mod 8 of the north half for c below 8 and of the south half otherwise, so every chain holds 2,121 or 2,122 of the 33,949 scan flops.
Its ends are pins on that half's edge at the middle of eighth c mod 8 of the core width (494.22 um), which need not be the middle of its column.
The TAP controller's flops are on no chain.
Release 1.1 adds its 40 trigger-only flops to the chains of the clock leaves beside them, so eight chains hold 2,124 to 2,130 flops (Test logic, Scan chains).

Timing budgets
--------------

RAM read paths
~~~~~~~~~~~~~~

Both RAM types are read on port B and their data is captured in flops beside the pins.
The figures are the kit's Liberty tables at the slow corner (1.08 V, 125 C), at 0.15 ns clock slew on B_CLK and 5 fF on B_DOUT (one sg13g2_sdfrbpq_1 D pin of 2.6 fF and about 15 um of wire).
The 5% late derate applies to the RAM arc, and the early and late derates apply to a divergent clock branch taken as 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - 256x32
     - 512x32
   * - period
     - 7.692
     - 7.692
   * - setup uncertainty
     - 0.23
     - 0.23
   * - B_CLK to B_DOUT, rise (fall 0.11 ns less)
     - 5.319
     - 6.613
   * - with 5% derate
     - 5.585
     - 6.944
   * - wire to the capture flop
     - 0.01
     - 0.01
   * - capture flop setup
     - 0.33
     - 0.33
   * - slack with the RAM clock on time
     - 1.54
     - 0.18
   * - gain from a 0.3 to 0.5 ns advance, 0.95 x advance - 0.10 x 0.5
     - 0.24 to 0.43
     - 0.24 to 0.43
   * - slack with the advance
     - 1.77 to 1.96
     - 0.41 to 0.60

At 0.3 ns clock slew and 10 fF the clock-to-output times grow by 0.04 to 0.06 ns.
The 512x32 path is the reason why the output register and the BIST compare take read data a cycle after capture, never in the read cycle.
At the fast corner the read data follows the clock by 1.9 to 2.4 ns, far more than the advance plus hold, so the capture flops need no hold delay.

RAM inputs
~~~~~~~~~~

Address and data inputs of both RAM types hold for 0.89 and 1.00 ns at the slow corner and 0.38 and 0.35 ns at the fast corner (0.15 ns clock slew, 0.1 ns data slew).
Setup on these pins is negative, and the enables need 0.27 to 0.40 ns, so the advance costs the paths into the RAMs little.

.. list-table::
   :header-rows: 1

   * - Hold into a RAM (ns)
     - slow
     - fast
   * - launching flop, clock to Q with 5% early derate
     - 0.37
     - 0.17
   * - clock advance after derate
     - 0.24 to 0.43
     - 0.24 to 0.43
   * - hold uncertainty
     - 0.05
     - 0.05
   * - slack on A_DIN before delay cells
     - -0.44 to -0.25
     - +0.01 to +0.20
   * - slack on addresses before delay cells
     - -0.34 to -0.15
     - -0.02 to +0.17

Each 256x32 wrapper drives 96 address and data pins of both ports and their test ports, and each 512x32 wrapper 100, so up to about 1,750 pins need one delay cell each at the slow corner (sg13g2_dlygate4sd2_1 or sg13g2_dlygate4sd3_1, 14.5 to 16.3 um2).
That is 25,000 to 29,000 um2, 0.9 to 1.0% of the synthesized cell area and inside the 2% limit on hold buffers (estimate).
Without the advance each of these pins would need about 0.7 ns.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers.
The outside delay is what the chip may use, and the block has the rest of the period less the setup uncertainty.
The minimum outside delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock (ns)
     - Outside in / out (ns)
     - Block's share in / out (ns)
     - Used in / out, slow (ns, estimate)
   * - west
     - ``tr_*``, ``trig_flag``
     - ``clk_core``, 7.692
     - 3.1 / 2.7
     - 4.36 / 4.76
     - 0.9 / 1.0
   * - east
     - ``rec_*``
     - ``clk_core``, 7.692
     - 3.5 / 3.5
     - 3.96 / 3.96
     - 1.6 / 1.0
   * - south
     - AHB-Lite
     - ``hclk``, 20
     - 8 / 9
     - 11.4 / 10.4
     - 2.5 / 1.0
   * - south
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``, 50
     - 25 / 20
     - 23.5 / 3.5 after the falling edge
     - 0.9 / 1.0

The used figures take an input buffer (0.2 ns), a register next to the pin (setup 0.33 ns, clock to Q 0.41 ns with derate), an output buffer into 30 fF (0.25 ns) and up to 0.3 ns between the register's clock and the mean.
``rec_ready`` also fans out to the 66 output flops and their beat selection, and ``hsel``, ``htrans`` and ``hready`` decode the next ``hreadyout``, which sets the larger input figures.
``tdo`` launches on the falling edge of ``tck`` and must reach the pin within 50 - 20 - 1.5 - 25 = 3.5 ns.

Trigger latency
~~~~~~~~~~~~~~~

A flag register at the west edge is loaded at edge 9, counting the transfer edge as 0, and the specification allows 11.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - L0 input register
     - west strip, beside the pins
   * - 1
     - L1 time, bus-clock edge, qualifiers
     - west strip
   * - 2
     - L2 protocol machine, table indices and requests
     - west strip, requests run up to about 1.8 mm east to the RAM pins
   * - 3
     - L3 table read data captured beside the RAM pins
     - RAM pin edges
   * - 4
     - L4 bypass, beat count, field comparators
     - beside the address and attribute RAMs
   * - 5
     - L5 match bits, record assembly, flag launch
     - between the address and attribute RAMs, x about 1,160
   * - 6, 7, 8
     - flag repeaters (one of them spare), match FIFO write at 6
     - along the band towards the west strip
   * - 9
     - flag output register
     - west strip, beside the pins
   * - 10, 11
     - allowed, not used
     - 

The longest flag path, from the combine at x = 1,160 to a pin at the far end of the lane's quarter, is about 1.5 mm, which repeated logic wire covers in about 1.1 ns at the slow corner (about 0.75 ns a mm with sg13g2_buf_4 every 400 um, estimate).
One cycle would therefore carry a flag to the edge, and the repeater stages are timing margin.
An extra stage that the implementation needs takes one of the two spare edges.

Power grid
----------

Structure
~~~~~~~~~

The standard cells take their supply from Metal1 follow-pin rails (0.44 um, every row).
TopMetal1 straps run north to south over the whole core, RAMs included, and join the rails through via stacks in every row they cross.
Over each RAM, Metal5 straps run east to west and cross the RAM's Metal4 supply pins (VDD! and VDDARRAY! on VDD, VSS! on VSS), and every TopMetal1 strap joins the Metal5 straps of its own net beneath it.
TopMetal1 bars in the north and south margins join every strap, and the taps are pins on these bars.

The two rails cannot both reach their bars on TopMetal1, because the outer rail's straps would cross the inner bar on the same layer.
VDD has the inner bar at each edge and VSS the outer one.
VDD straps run on into the inner bar, and each VSS strap stops 2 um short of it, drops to a Metal5 jumper through TopVia1, passes under the bar and rises again to the outer bar.

.. list-table::
   :header-rows: 1

   * - Element
     - Layer
     - Size
     - Placement
   * - follow-pin rails
     - Metal1
     - 0.44 um
     - every row boundary
   * - straps
     - TopMetal1
     - 4 um
     - 75.6 um apart on each rail, VSS from x = 18.9 and VDD 37.8 um east of each VSS strap, 53 VSS and 52 VDD
   * - RAM straps
     - Metal5
     - 2 um
     - over every RAM, VDD and VSS alternating every 6 um
   * - inner bar (VDD)
     - TopMetal1
     - 10 um
     - 6 to 16 um outside the core edge, north and south, the core's width
   * - outer bar (VSS)
     - TopMetal1
     - 10 um
     - 22 to 32 um outside the core edge, north and south
   * - jumpers
     - Metal5
     - 5.72 um wide, 18.7 um long
     - under the inner bar at both ends of every VSS strap
   * - jumper landings
     - TopVia1
     - 2 rows of 6 cuts (12) at each end
     - in the strap stub and in the outer bar's stub
   * - taps
     - TopMetal1 pins
     - 10 x 10 um
     - five a rail on each edge, centred at 0.1, 0.3, 0.5, 0.7 and 0.9 of the core width

The grid generator adds a strap of each rail in each gap of the RAM rows, at x = 1,161.20 and 1,883.96 for VDD and 1,168.04 and 1,890.80 for VSS, which runs from the nearer edge bar through the row and feeds the short rows left in the gap.
The current and drop figures below count the regular straps alone.
The RAM straps are laid over every RAM by master, so whichever way a RAM is turned some of them cross the periphery VDD! pins (within 47.05 um of the pin edge), the VDDARRAY! pins (beyond 53.41 um) and the VSS! pins.
They take about a third of the Metal5 tracks over a RAM.
The straps and bars leave TopMetal1 at about 11% density away from the bars, so the block's fill raises it to the kit's minimum.

Current
~~~~~~~

The first power estimate is 300 mW, which is 250 mA a rail at 1.2 V.
The static IR limit is 2% at 1.25 times the heavier of full-rate search and all-RAM self-test.
Static drop is linear in current, so at the workload's own power the limit is 2% / 1.25 = 1.6%, which is 19.2 mV at 1.2 V.
Sign-off measures the functional workload, and the grid script scales the drop by the ratio of the self-test run's power to it where that ratio exceeds 1.

From the datasheets' typical figures a RAM access costs 37.73 uW/MHz (256x32) and 47.61 uW/MHz (512x32), so one access a cycle on every RAM at 130 MHz is 96 mW (estimate).
The self-test holds the lane logic in clear, so the search workload is expected to be the heavier one.

At 1.25 times the estimate a rail carries 312.5 mA, and each of its ten taps 31.3 mA (25 mA at the workload's own power).
A strap end carries 312.5 / 52 / 2 = 3.00 mA on average, and the jumpers are sized for 8.0 mA, which leaves room for a strap over a region of more than twice the mean density.

.. list-table::
   :header-rows: 1

   * - Element at 1.25 x 300 mW
     - Current
     - DC limit
     - Share of limit
   * - tap pin, TopMetal1 10 um
     - 31.3 mA
     - 150 mA (15 mA/um)
     - 21%
   * - inner or outer bar beside a tap, each direction
     - 15.6 mA
     - 150 mA
     - 10%
   * - strap end, TopMetal1 4 um, design current
     - 8.0 mA
     - 60 mA
     - 13%
   * - jumper, Metal5 5.72 um, design current
     - 8.0 mA
     - 11.44 mA (2 mA/um)
     - 70%
   * - jumper landing, 12 TopVia1 cuts, design current
     - 8.0 mA
     - 16.8 mA (1.4 mA a cut)
     - 48%
   * - jumper at the mean strap-end current
     - 3.00 mA
     - 11.44 mA
     - 26%

At 70% of the limits a jumper needs 8.0 / (0.7 x 2) = 5.72 um of Metal5 and 8.0 / (0.7 x 1.4) = 8.2, so 9, TopVia1 cuts at each end.
Six cuts fit across 5.72 um (0.42 um cuts at 0.84 um pitch, 0.54 um margin), so two rows of six are drawn.
The technology LEF gives TopVia1's limit as 1.4, and the SG13G2 process specification (section 2.15, Maximum Current Densities, 11 years at 105 C) states it as 1.4 mA a via.
The grid script checks every segment of the sign-off current report against 70% of these limits, since sign-off itself does not judge current density.

Static drop
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Contribution at 300 mW (estimate)
     - VDD (mV)
     - VSS (mV)
   * - bar, tap to the point midway between taps (395 um, 0.83 ohm, 12.5 mA)
     - 5.2
     - 5.2
   * - strap fed from both ends (10.4 ohm, 4.8 mA spread along it)
     - 6.2
     - 6.2
   * - jumpers (0.29 ohm of Metal5 and two landings of 0.33 ohm, 2.4 mA)
     - 
     - 2.3
   * - Metal1 rail and via stack under a strap
     - 0.3
     - 0.3
   * - total
     - 11.7 (0.98%)
     - 14.0 (1.17%)
   * - total with power scaled by the synthesized cell area (x 1.16)
     - 13.6 (1.13%)
     - 16.3 (1.36%)

Both rails stay under the 19.2 mV limit, with the least margin on VSS.
The straps are the largest term and the bars the next, and doubling the bars to 20 um would take 2.6 mV off both rails for about 23 um more margin at each edge.
Resistances are the technology LEF's (TopMetal1 0.021 ohm/sq, Metal5 0.103 ohm/sq, TopVia1 4 ohm a cut).
In the chip the block's drop adds to the drop of the chip's grid up to the taps, and the limit here is the block's share.

TopMetal2
~~~~~~~~~

The block draws nothing on TopMetal2.
The grid script fails on any TopMetal2 shape in the block's GDS, so the kit's TM2.bR spacing (5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um) holds inside the block, and the chip's own straps over the block are the chip's to space.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - Metal1
     - horizontal
     - cell pins and follow-pin rails
   * - Metal2
     - vertical
     - signals and clocks, RAM pins, north and south pins
   * - Metal3
     - horizontal
     - signals and clocks, west and east pins
   * - Metal4
     - vertical
     - signals and clocks outside the RAMs
   * - Metal5
     - horizontal
     - signals and clocks (the only signal layer over a RAM), RAM straps, jumpers
   * - TopMetal1
     - vertical
     - straps, edge bars, supply pins
   * - TopMetal2
     - horizontal
     - not used, the chip's

The router takes signals and clocks on Metal2 to Metal5, and cell pins on Metal1 are reached from Metal2.
The grid uses Metal5 and TopMetal1.

Spare cells
-----------

Release 1.2 adds spare cells to release 1.1's final layout, so that a later fix can be made in the metal layers alone.
``eco/spare_sites.py`` plans the clusters on 1.1's layout, and ``eco/spares.tcl`` places, ties and routes them with every cell of 1.1 locked.
Figures in this section are from layout run eco2-8, measured by ``scripts/check_spares.py``.

Mix
~~~

A cluster holds what the two changes so far used (reset scan flops, a mux, AND, OR and NOR gates, inverters and buffers) and what a small fix or a hold repair needs in one place.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Count
     - Inputs tied
   * - ``flop0``, ``flop1``
     - sg13g2_sdfrbpq_1
     - 2
     - low, with ``CLK`` and ``RESET_B``
   * - ``mux0``
     - sg13g2_mux2_1
     - 1
     - low
   * - ``nand0``, ``nand1``
     - sg13g2_nand2_1
     - 2
     - high
   * - ``nor0``, ``nor1``
     - sg13g2_nor2_1
     - 2
     - low
   * - ``and0``
     - sg13g2_and2_1
     - 1
     - high
   * - ``or0``
     - sg13g2_or2_1
     - 1
     - low
   * - ``xor0``
     - sg13g2_xor2_1
     - 1
     - low
   * - ``inv0``, ``inv1``
     - sg13g2_inv_1
     - 2
     - low
   * - ``delay0``
     - sg13g2_dlygate4sd3_1
     - 1
     - low
   * - ``buf0``
     - sg13g2_buf_8
     - 1
     - low
   * - ``tielo0`` to ``tielo3``, ``tiehi0``
     - sg13g2_tielo, sg13g2_tiehi
     - 5
     - none

A cluster is 19 cells and 293.9 um2.
Each gate input is held at the gate's non-controlling value, 1 for NAND and AND and 0 for the others, so a fix that joins one input of a two-input gate to a signal gets an inverter or a buffer of it without lifting the other tie.
A spare flop's clock pin is tied low, so it is no sink of the tree, and its reset is held asserted, so its output is a known 0 in four-state simulation.
No tie net has more than eight loads, the library's fanout limit, which takes four tie-low cells and one tie-high cell a cluster.
The buffer is the flow's tree buffer: at the slow corner it drives 500 um of Metal3 (91 fF at 0.183 fF/um) and a few loads with an edge of about 0.10 ns, where sg13g2_buf_4 gives 0.19 ns.

Cells are named ``spare_<region>_<cluster>_<cell>`` and tie nets ``spare_<region>_<cluster>_lo<n>`` or ``_hi0``, and both are marked do-not-touch in the database, so that no repair of a later change takes them.
The spare flops stay off the scan chains, and the scan check names them as spares by that pattern.

Spread and reach
~~~~~~~~~~~~~~~~

The first 13 clusters stand at the middle of the registers of each unit that the data flow names: each lane's register block and match FIFO, the merge, the register crossing with the AHB-Lite slave, the TAP with the self-test controller, the record buffer and the output stage.
Further clusters then cover the rows.
The planner takes the uncovered row point that the fewest row points lie near, a corner or the end of a strip, and puts a cluster where it reaches the most uncovered points within the planned reach.
It prefers places whose rows within 25 um have twice a cluster's area free and, within 15 um, two gaps of 16.8 um for the flops, and names each cluster by the floorplan region that holds it.

No point of a standard-cell row may lie farther than 250 um (Manhattan) from a cluster, taken at the middle of its cells.
The reach, not the area, sets the count.
A lane band is 354.77 um tall between RAM rows, so one line of clusters along its middle reaches only 73 um along the band, and two lines at a quarter and three quarters of its height reach 161 um each way, about 14 clusters for a band of 2,149 um.
The planner aims at 225 um, which leaves 25 um for legalization.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
   * - west strip, lanes 0 to 3
     - 7, 6, 4, 4
   * - lane 0 address, attributes, start time
     - 6, 4, 6
   * - lane 1 address, attributes, start time
     - 4, 6, 5
   * - lane 2 address, attributes, start time
     - 5, 6, 6
   * - lane 3 address, attributes, start time
     - 7, 9, 4
   * - each lane's register block and match FIFO
     - 1 and 1
   * - merge column
     - 27
   * - register crossing and AHB-Lite slave, TAP and self-test controller
     - 1 and 1
   * - record buffer channels, output strip
     - 11, 9

The 146 clusters hold 2,774 cells and 42,914 um2, 1.30% of the 3,293,454 um2 of standard cells in release 1.1.

.. image:: spares.png
   :alt: The die with the RAMs in blue and one red square at the middle of each spare cluster

``make eco2-picture`` draws the picture from the 1.2 layout and its spare map.

The farthest row point lies 236.94 um from its nearest cluster, in the lane 3 start-time third at (1,954.08, 385.56) in die coordinates.
Legalization keeps a cluster's cells within 40 um of its middle, and within 85 um in the lane 3 attribute third, one of the three regions over 0.70 at placement.
``make eco2-handoff`` writes the spare map ``tabouret_bcr_spares.tsv`` beside the other views, one line a spare with its cell, place, orientation, region and cluster.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The fillers are taken out, and every cell of 1.1 is locked.
Each cluster's two flops are legalized first at its planned place, since they need the widest gaps, and the other 17 cells then fill the smaller gaps around them.
The fillers go back under their own names wherever no spare stands, and new fillers fill the rest.
Only the 730 tie nets are new, and detailed routing moves the neighbours that the new pins touch, 1,317 nets in all, with no router marker.
Antenna repair runs on the tie nets alone, as in release 1.1, and finds nothing to repair.

Clock room for a spare flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's new flops left the clock pin slew at 142 ps of 150 at the typical corner, so a spare flop cannot take any leaf.
``make eco2-check-clock-room`` (``scripts/clock_room.tcl``) finds every leaf of the trees on the 1.2 layout and its fanout against the library's limit of 8.
For each cluster it takes the nearest free-running leaf with room of each clock that its region uses, since a leaf behind a clock gate carries the gate's enable and a RAM clock feed runs 0.42 ns ahead of the tree.
It then times that leaf at the typical corner with one more flop: the timer's own reduced model of the extracted leaf is given back to it with the flop's clock pin (2.98 fF) and 0.1448 fF/um of wire over the distance added at the driver, and the slew is the worse of the leaf's pins and the new pin behind its wire.
The run fails where the leaf model given back does not reproduce the timer's present slews within 5%, and on a layout without a tree (``make check-cases-clock-room``).
Figures are from the 1.2 layout of run eco2-8.

Of the 4,592 leaves, 1,390 have room for 2,620 more flops, but most of those lie behind the clock gates of the predicate words and the match FIFO slots.
Free-running leaves with room are few, and none are left in the west strip of lanes 0, 2 and 3, the lane 0 and lane 2 address thirds, the lane 0 and lane 3 attribute thirds, three lane register blocks, the lane 1 match FIFO and the output strip.

.. list-table::
   :header-rows: 1

   * - Region
     - Leaves with room, free-running
     - Clusters under 150 ps with one more flop
     - Worst cluster, ps
   * - west strip, lanes 0 to 3
     - 0, 64, 79, 29; 0, 1, 0, 0
     - 1 of 7, 6 of 6, 4 of 4, 0 of 4
     - 291.6, 136.8, 149.9, 292.5
   * - lane 0 address, attributes, start time
     - 73, 99, 32; 0, 0, 10
     - 1 of 6, 2 of 4, 6 of 6
     - 387.3, 247.1, 108.3
   * - lane 1 address, attributes, start time
     - 124, 61, 76; 1, 2, 3
     - 2 of 4, 6 of 6, 5 of 5
     - 176.1, 144.6, 102.1
   * - lane 2 address, attributes, start time
     - 43, 43, 147; 0, 2, 27
     - 2 of 5, 6 of 6, 6 of 6
     - 177.0, 122.2, 80.5
   * - lane 3 address, attributes, start time
     - 26, 139, 56; 7, 0, 22
     - 7 of 7, 7 of 9, 4 of 4
     - 111.1, 165.9, 93.2
   * - lane register blocks 0 to 3
     - 0, 1, 0, 0; 0, 1, 0, 0
     - 0, 1, 0 and 0 of 1
     - 183.2, 141.0, 159.5, 156.1
   * - match FIFOs 0 to 3
     - 111, 147, 176, 141; 5, 0, 6, 4
     - 1 of 1 each
     - 117.2 (lane 1)
   * - merge column
     - 257; 14
     - 25 of 27
     - 157.7
   * - register crossing and AHB-Lite slave (``clk_core``, ``hclk``)
     - 10; 10
     - 1 of 1 on each clock
     - 100.0 (``hclk``)
   * - TAP and self-test controller (``clk_core``, ``tck``)
     - 7; 7
     - 1 of 1 on each clock
     - 59.5
   * - record buffer channels
     - 42; 28
     - 10 of 11
     - 150.3
   * - output strip
     - 0; 0
     - 8 of 9
     - 178.0

115 of the 146 clusters reach a free-running leaf whose slew stays under 150 ps with one more flop (37.9 to 149.9 ps, 95.1 ps at the median).
The other 31 lie up to 1,118 um from the nearest such leaf, in the west strip, the lane 0 band and the lane register blocks above all.
A change that needs a free-running flop there adds a spare buffer of the cluster as a new leaf on the level above and times it, or takes a leaf behind a clock gate whose enable its function shares, which ``leaves.tsv`` in the check's folder lists with its source.
The table names the nearest leaf of each cluster alone, so two clusters may name the same last free place.

Metal-only changes on release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is the base of every later fix.
A metal-only change keeps every cell of 1.2 in its place, fill cells included, and changes only Metal1 to Metal5 and the vias between them.
The wells, Activ, GatPoly, implants and contacts stay, and so do TopMetal1 and TopMetal2, which carry the grid and the chip's straps.
Its sign-off configuration starts a ``[frozen]`` table from 1.2's final layout with the kind ``base_layers`` (the same cells in the same places, fill too), beside ``ports``, ``pins``, ``pin_order`` and ``outline``, and lists the spares it uses under ``except`` for ``logic``.
A repair that would add a cell, such as an antenna diode or a hold buffer, uses a spare instead: antenna faults are mended by jumpers to a higher metal, and hold by a spare delay cell.

A change that uses spare gates lifts their ties and joins their inputs and outputs to the nets of the fix, with the do-not-touch marks lifted for the edit and set again after it.
A spare flop gets its clock from a leaf of the clock tree with room, picked from the clock-room tables, through a wire on Metal2 and Metal3, with that leaf's do-not-touch mark lifted as release 1.1's edit lifted it.
Its ``RESET_B`` leaves the tie-low for the reset net of the flops beside it, in the same domain.
A spare flop stays off the chains unless test must reach its state, and is then stitched ahead of a flop of the same leaf, as the flops of release 1.1 were, with the scan definition renewed and the scan check told the flop's name.
Every spare and tie net that the change does not use stays tied.

Release 1.3 as made
~~~~~~~~~~~~~~~~~~~

Release 1.3 is the first change made on release 1.2 in the metal layers alone (run record Metal-only change of release 1.3).
``eco/metal_plan.py`` finds every net that the change reads by the function of its cone over named registers, and takes each gate from the nearest cluster that still holds one of its kind.
``eco/metal.tcl`` lifts the ties of the cells it uses, joins their pins to the nets of the plan, and routes the touched nets again with every cell, fill included, where it stood.
Thirteen spare cells in four clusters take the change, and two cells of 1.2 that fed IDCODE bits 28 and 29 keep their inputs and drive nothing.
Figures are from layout eco3-7.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells used
     - Function
   * - ``spare_lane2_attr_2``, by the record buffer's level register
     - ``flop0``, ``nor0``, ``and0``, ``or0``, ``mux0``, ``buf0``
     - the ``STATUS`` bit 5 register, buffer full decoded from the level, its next state, and a buffer that drives it to the read data and the scan chain
   * - ``spare_lane3_attr_2``, by the register bus decode
     - ``nor0``, ``nand0``, ``buf0``
     - the ``STATUS`` write decode and bit 5's clear, driven 470 um to the register
   * - ``spare_lane2_attr_5``, by the read pipeline
     - ``mux0``, ``or0``
     - ``STATUS`` bit 5 into ``local_q1[5]``, and ``ID`` bit 8 (version 0x03) into ``local_q1[8]``
   * - ``spare_tap_0``
     - ``nand0``, ``inv0``
     - the IDCODE capture moved from data register bit 28 to bit 29, on ``tck``

The new register takes ``clknet_leaf_931_clk_core``, the free-running leaf that 1.2's clock-room table names for its cluster, 300 um from the leaf's ``sg13g2_buf_4``.
The leaf now drives eight flops, the library's limit, and its pin slew at the typical corner is 113.1 ps, against the 105.5 ps that the table foretold.
The longer leaf also delays its seven other flops by up to 0.08 ns at the slow corner, and a lane 2 register read launched from one of them is now the worst setup path of the block (0.133 ns, 0.216 ns in 1.2).
The flop's reset is that of its chain neighbour, which traces back through buffers to the core reset of ``u_core_regs``.
It stands on chain 12 at place 276, ahead of ``u_lane2.u_record.s6_data[30]`` on the same leaf, which makes that chain 2,127 flops long; the chains run from 2,121 to 2,130 flops as before (``doc/scan_chains_1.3.def``).
The other 291 spare flops, and every spare and tie that the change does not use, stay tied and off the chains.

The edit makes 13 nets, changes the pins of 41, and the router moves 113 more where the new wires pass, 154 in all.
Only Metal2 to Metal5 and Via1 to Via4 differ from 1.2's GDS; Metal1 and every base layer are unchanged (``make eco3-check-layers``).
No repair was needed. Global routing foresaw one antenna fault, which detailed routing cured with its own layer changes, so the repair with metal bridges alone found nothing left, and no new path missed hold, so no spare delay cell is used.
The STATUS decode's logic net is left as it was, and the clear reads its inverter copy: a branch on the ``sg13g2_nand4_1`` itself doubled its slew and took 0.75 ns from the STATUS reads (eco3-6).
After the change 115 of the 146 clusters still reach a free-running leaf with room under 150 ps; leaf 931 is full, and the lane 2 attribute clusters now name leaf 984.

Release 1.4 as made
~~~~~~~~~~~~~~~~~~~

Release 1.4 is laid out afresh from its patched RTL by the flow of release 1.0, and the spares of release 1.2 are then added to its final layout by 1.2's scripts (run record Release 1.4).
The floorplan script of 1.4 (``eco/floorplan_1.4.tcl``) differs from the flow's only in the outline: it keeps the core of 3,953.76 x 1,976.94 um frozen with the RTL, where the flow would size it again from the larger cell area and give a die 7.7 um wider with another pin order.
Synthesis gives 106,720 cells, 34,079 of them registers, and the outline holds them at 62.3% utilization against 62% for release 1.0.
The RAM places, pins, keep-outs, grid, tree settings and repairs are those of 1.0, and so are the stages' scripts.
Figures are from layout rel14-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
   * - setup and hold after routing, extracted, every mode at slow and fast
     - +0.482 ns (func and bist, slow), hold +0.045 ns (fast)
   * - setup and hold at sign-off (signoff-16)
     - +0.267 ns (func, slow), hold +0.029 ns (fast)
   * - router markers, antenna faults
     - 0, 0
   * - hold cells
     - 1.41% of the cell area (5,523 cells)
   * - spares
     - 138 clusters, 2,622 cells, 1.22% of the cell area, reach 235.38 um
   * - scan chains
     - 16 chains of 2,126 to 2,127 flops, ratio 1.0005, 276 spare flops off the chains
   * - cell density at placement, spares included
     - 0.729 in the lane 3 start-time third and 0.712 in the lane 1 address third, against 0.70 (open)

The clock check reads the extraction scaled to each corner, as the sign-off and the hand-off views do.
Every mode gives the same figures.

.. list-table:: Core tree of release 1.4 (ns)
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - RAM pins ahead of their capture flops
     - Scan-enable settling
   * - slow
     - 2.252
     - 0.284
     - 0.333 to 0.541, 60 of 72 in the aim
     - 8.800
   * - typical
     - 1.468
     - 0.217
     - 0.150 to 0.323
     - 5.703
   * - fast
     - 1.036
     - 0.204
     - 0.063 to 0.219
     - 3.887

Release 1.5 as made
~~~~~~~~~~~~~~~~~~~

Release 1.5 is laid out afresh from its patched RTL by the flow of release 1.0 with the floorplan script of 1.4, which keeps the frozen outline, and the spares of release 1.2 are then added to its final layout by 1.2's scripts (run record Release 1.5).
Synthesis gives 106,128 cells, 34,047 of them registers, at 62.2% utilization.
The flow's scripts are frozen with release 1.0, so 1.5 adds two scripts of its own where the flow lets a release name one.

Clock nets and the RAM rows.
A RAM row leaves a net only its two 20 um gaps and its ends to cross by, and signal nets fill the gaps.
In the first layout of 1.5 the global route took the core clock's root net round the west end of the south row and a leaf net with one flop across the row round it too, and the tree read 3.968 ns of insertion at slow; the tree builder places its buffers on straight wires, and a match FIFO slot of lane 0 with registers on both sides of the north row had its tree cross the row at three levels.
The route stage of 1.5 therefore runs ``eco/route_clocks_1.5.tcl`` before its first global route, through the tool hook that the flow calls there (``ROUTE_CLOCKS_SCRIPT``):

* The root buffer of ``clk_core`` moves to the first free place in the rows just north of the south row, its input in line with the pin, so that the root net runs straight up through the gap that the pin faces.
* A load that stands across a RAM row from the buffer that drives it, a register's or clock gate's clock pin or a tree buffer's input, moves to the nearest net of its own tree and depth whose driver stands on its side with room under the fanout limit of 8.
  Where all such nets near a register are full, a chain of register moves among them makes room, and where its side has no room at its depth, the register takes a net one level up, a leaf buffer's delay early.

On 1.5 the step moved 25 tree buffers and 29 registers; 19 tree buffers with no net of their depth within 400 um on their side, and 3 registers of match FIFO slots whose trees have no room on their side within reach, stay across a row. Every clock net keeps the route stage's bound on its length.

The repair stage.
Release 1.5 runs ``eco/repair_1.5.tcl`` in the flow's ECO slot, on the routed database before the final stage (``ECO=1``).
The route stage times every scene on the one extraction, while sign-off's slow corner puts 12% more capacitance on the wires; on the first layout of 1.5 that left a reset release 0.033 ns short of recovery and one net over the libraries' 2.507 ns slew.
The stage reads the extraction scaled as sign-off scales it at slow, gives the driving buffer of each net over 2.4 ns the strongest size, gives a net still over it a buffer halfway along its routed wire (``eco/detour_points.py``), resizes cells on paths under 0.05 ns of setup, routes what changed again and fails if a miss remains; hold is then checked on the extraction as it is.
On 1.5 it resized one cell (7 um2), with setup +0.049 ns before and +0.066 ns after on the slow extraction, and no net over the slew limit.
Figures are from layout rel15-6, which the release run signoff-18 rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
   * - setup and hold after routing, extracted, every mode at slow and fast
     - +0.355 ns (func and bist, slow), hold +0.058 ns (fast)
   * - setup after the repair stage on the slow extraction, and on the flow's
     - +0.066 ns, +0.355 ns; hold +0.058 ns
   * - setup and hold at sign-off (signoff-18)
     - +0.086 ns (lane 2's register read, func and bist at slow), hold +0.039 ns (fast)
   * - router markers, antenna faults
     - 0, 0
   * - hold cells
     - 1.24% of the cell area (5,050 cells)
   * - spares
     - 143 clusters, 2,717 cells, 1.27% of the cell area, reach 238.38 um; every spare flop within 90 um of its cluster
   * - scan chains
     - 16 chains of 2,124 to 2,125 flops, 286 spare flops off the chains
   * - cell density at placement, spares included
     - 0.728, 0.721, 0.714 and 0.705 in the lane 3 address, lane 3 start-time, lane 2 start-time and lane 1 address thirds, against 0.70 (open)

.. list-table:: Core tree of release 1.5 (ns)
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - RAM pins ahead of their capture flops
     - Scan-enable settling
   * - slow
     - 2.438
     - 0.508
     - 0.262 to 0.536, 64 of 72 in the aim
     - 11.029
   * - typical
     - 1.623
     - 0.389
     - 0.152 to 0.325
     - 7.163
   * - fast
     - 1.155
     - 0.340
     - 0.087 to 0.203
     - 4.831

The tree of 1.5 reads 0.19 ns later and 0.22 ns wider at slow than that of 1.4 (2.252 ns and 0.284 ns in signoff-16), and within the limits of 3.0 and 0.6 ns.
Before the route stage's clock steps the same tree read 3.968 ns of insertion and 0.677 ns of skew at slow (signoff-17, run record Release 1.5).
