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
