Cell density by region
======================

The physical design allows each region at most 70% cell density over its free area at placement, so that the tree, the repairs and the hold cells find room.
``scripts/check_floorplan.py --placed --density`` measures it (``make check-density``), and it fails on the bad case ``tests/cases/density_over``.

On route-9's placement three lane thirds are just over the bar, and the start-time thirds that the plan named as the risk are under it.

.. code-block:: text

   lane 0 attributes   0.255 mm2 free   0.179 mm2 cells   0.702
   lane 1 address      0.251            0.180             0.716
   lane 3 attributes   0.255            0.181             0.711
   start-time thirds                                      0.614 to 0.697
   merge column        1.052            0.636             0.605

Route-10 placed at a global target density of 0.65 in place of 0.70.
Every region then stayed at 0.662 or under, but the wider spread lengthened the reset tree's upper nets, which the placement repair had already strung with 10 to 40 repeaters, and recovery into the lane 3 RAM collars missed by 1.35 ns at global route, where route-9 met it.
The run stopped at the global-route gate.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement density target
     - Densest region
     - Setup after global-route repair (ns)
   * - route-9
     - 0.70
     - 0.716 (lane 1 address)
     - +0.199
   * - route-10
     - 0.65
     - 0.662 (lane 3 start time)
     - -1.352 (recovery, stopped)

Route-9 stays the layout, and the density bar stays open.
Meeting it needs the reset tree's upper levels placed as a tree with its own repeaters, rather than left to the placement repair, before the target can come down.

Density guides (route-14 to route-16)
-------------------------------------

Route-14 to route-16 kept the global target at 0.70 and lowered it only in the lane thirds, each run from route-13's floorplan (commit 731313c) with the flow changed as below and not committed.
A partial placement blockage over each third lowered the global placer's fill there and was removed after global placement.
The global placer takes such a blockage's density as the share of the area left to cells and applies its own target to that share: a share of 66% gave densities of 0.36 to 0.48 and pushed the record channels over the bar, so the share was set to the ratio of the third's target to the global one.

.. list-table::
   :header-rows: 1

   * - Run
     - Targets (address, attributes, start time)
     - Densest region at placement
     - Routed setup, hold (ns)
     - Hold cells
     - Skew at slow (ns)
     - Insertion at slow (ns)
   * - route-13
     - 0.70 (no guides)
     - 0.716 (lane 1 address)
     - +0.174, +0.041
     - 1.40%
     - 0.377
     - 2.740
   * - route-14
     - 0.66, 0.66, 0.66
     - 0.667 (lane 3 address)
     - +0.458, +0.069
     - 3.10%
     - 0.651
     - 2.797
   * - route-15
     - 0.68, 0.68, 0.68
     - 0.700 (lane 1 address)
     - +0.350, +0.047
     - 1.46%
     - 0.715
     - 2.855
   * - route-16
     - 0.66, 0.66, 0.685
     - 0.695 (lane 3 start time)
     - +0.151, +0.069
     - 1.68%
     - 1.020
     - 3.027

Route-14 first stopped at the global-route gate at -0.801 ns after three repair rounds: the last incremental global route had taken lane 3's register read data round the southern RAM row, 0.461 pF on one sg13g2_inv_1, and no round repaired it after.
With five rounds it routed with 0 router markers.
A run that guided only the address and attribute thirds, at 0.66, put lane 3's start-time third at 0.716 and was stopped at placement.
Route-16 left placement at -2.55 ns on the ``rec_ready`` path to the east output register, and the routing stage ended with 4 nets over its extracted slew limit.

Each guided run met the density bar and missed the clock targets that route-13 meets.
With less room in the lane thirds the match FIFO spreads further into the merge column, and the gated subtree of each FIFO slot, whose 192 flops lie across the whole FIFO, gets long nets: in route-15 a buf_8 of slot 4's subtree drove 0.340 pF, and the slot's flops came 0.35 ns later than in route-13.
The tree builder's repair of long clock nets reported that it changes nothing, since long clock wires are already buffered while the tree is built.
Route-13 stays the layout and the density bar stays open: closing it needs the FIFO slots' flops kept together, or the slot subtrees built for the area they span, before the lane thirds can be guided.


Lower target with the fanout trees (route-17)
---------------------------------------------

Route-10 had lowered the global target to 0.65 while the reset tree was still left to the placement repair, and the repair's long repeater chains then missed recovery.
The reset and scan-enable trees have since been built by place before the repair (``flow/fanout_trees.tcl``), so route-17 took route-13's flow at commit 625c8b3 with the global target at 0.67 and no guide.

Every region then met the bar at placement, the densest being lane 3 attributes at 0.688, and placement setup came out better than route-13's (-0.228 against -0.331 ns on ideal clocks).
The routed layout met setup (+0.102 ns) and missed hold at fast by 17 ps on one scan path inside lane 0's match FIFO, from slot 14 to slot 12, whose capture flop came 0.27 ns after its launch flop.
The ECO stage mended that path with 504 um2 of hold cells (+0.069 ns after it).
The clock check, however, read a skew of 0.837 ns at slow, 0.670 ns at typical and 0.573 ns at fast, from ``u_lane2.u_time.s1_time[12]`` to ``u_lane0.u_fifo.g_slot[4].entry[176]``, and insertion rose to 2.808 ns.
Hold cells took 1.78% of the cell area, against 1.40% in route-13.

With the lower target the FIFO slots spread further.
Each slot's 182 flops share one clock gate, and their span grew from about 1,400 x 680 um in route-13 to about 2,150 x 840 um in lane 0:

.. code-block:: text

   lane 0 slot spans at placement (um)
   route-13   0:1400x699 1:1397x688 2:1393x658 3:1394x639 4:1384x680 ...
   route-17   0:2140x847 1:2139x832 2:2149x832 3:2150x832 4:2168x839 ...

The tree builder reported that ``clk_core`` reaches the clock gates 1.29 ns before its last register, and the slot subtrees below them came last.

Gate copies (route-18)
----------------------

The tree builder can copy clock gates, so that each copy drives a compact part of a slot and the subtree is built for the area that the part spans.
Route-18 took route-17's placement and asked the tree builder for copies of the integrated clock gates (the option is named in ``tools/README.rst``).
The tree builder made no copy and reported none, and its tree, slack and area were exactly those of route-17, so the run was stopped after the tree.

Gate copies by script (route-19 and route-20)
---------------------------------------------

Route-19 and route-20 made the copies themselves: before the tree, a script copied each clock gate whose registers spread over more than 400 um, split the registers by place in halves along the longer side until a group spanned at most 400 um or held fewer than 32, and gave each group its own copy of the gate with the same clock, enable and test enable, placed at the register nearest the group's centre.
Both took route-17's placement (global target 0.67), so every region met the density bar, and the RAM clock feed aimed at 0.36 ns in place of 0.42, since the feed's spread after routing had reached 0.63 ns in a first try.
The script was not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Gates copied
     - Routed setup, hold (ns)
     - Hold cells
     - Skew at slow (ns)
     - Earliest, mean, latest register (ns)
     - Latest register
   * - route-19
     - 346 copies of the 60 FIFO slot gates (gates of 64 registers or more)
     - +0.089, -0.070
     - 1.05%
     - 0.878
     - 1.800, 1.930, 2.679
     - ``u_lane1.u_predicates_address.g_pred[9].g_word[1]``
   * - route-20
     - 370 copies (gates of 32 registers or more)
     - +0.045, +0.049
     - 1.14%
     - 0.799
     - 1.840, 1.956, 2.639
     - ``u_lane0.u_fifo.g_slot[8]``

The copies brought the registers earlier, by about 0.5 ns on the mean against route-13 (2.462 ns), and the hold-cell share down to about 1.1%.
They did not bring the spread in: in route-19 a predicate word whose registers lie on both sides of RAM row A came last, and in route-20, with that word's gate copied too, a FIFO slot came last again, 0.68 ns after the mean.
Equivalence of route-19's first try with the RTL was proved with the copies in place.

Result
------

Three approaches with different causes have now missed the bar without breaking another target: a lower global target (route-10, and route-17 with the fanout trees), density guides in the lane thirds (route-14 to route-16), and subtrees built for the span of each FIFO slot by gate copies (route-18 to route-20).
Each layout that met the density bar missed the skew limit, at 0.651 to 1.020 ns, with a FIFO slot's or a far-spread predicate word's registers last.
Keeping each slot's 182 flops together was not tried: each of the FIFO's bit columns is written from one record bit and read through one 15-to-1 selector, so the placer puts the 15 slots of a bit side by side, and clustering by slot would stretch every one of those nets across the FIFO.
Route-13 stays the layout, and its density of 0.716 in the lane 1 address third stands in ``signoff/pending`` under ``check-density``.
A next attempt would balance the routed tree itself, by delaying the early leaf nets after routing, rather than change the placement further.
