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

