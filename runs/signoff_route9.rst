Whole sign-off of route-9
=========================

The layout of route-9 (commit 2ba9b9b, ``make final``) was run through ``signoff run signoff/tabouret_bcr.toml -j 8 --record`` (signoff-4) with no open items listed, in 64 minutes.
The verdict was SIGNOFF FAIL, with 28 checks passed and electrical failed; frozen, rebuilt, levels and faults have nothing to judge, and record wrote ``runs/signoff.csv``.
Every miss of the first whole run (``signoff_first.rst``) passed: hold, port-register skew, clock slew, signal slew at the scan enable, port buffers and both DRC rules.

.. code-block:: text

   PASS  slack        78 of 78 items   setup +0.176 ns (func, slow), hold +0.025 ns (func, fast)
   PASS  clocks       38 of 38 items   port skew 0.110 ns of 0.5 (lane 2 inputs), clock pin slew 104 ps of 150
   PASS  drc          3 of 3 items     0 markers, the kit's extra rules off
   PASS  lvs, grid, routing, antenna, ir (drop 0.52%), power (137.9 mW, workload run, typical)
   PASS  bench, coverage (100% lines and branches), mutants (28 of 30, 18 of 20), gatesim, equiv, rtl
   FAIL  electrical   slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer23545/A 2.774 ns (at most 2.507),
                      rebuffer11120/A 2.633 ns (at most 2.507)

The four pins are inputs of buffers that setup repair added on nets that detailed routing then stretched.
The flow's routing stage repaired setup and hold on the extracted wires but not slew, so nothing saw them.
The stage now repairs slew on the extracted wires too, against the libraries' limit.
A first version held the extracted wires to the global routes' 0.8 ns limit, found 398 nets over it, and its third round of detailed routing ended after 20 minutes with 47 markers, which stopped the extraction (route-11).

Flow and sign-off agree closely on this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (route-9)
     - Sign-off (signoff-4)
   * - setup, slow
     - +0.175 ns
     - +0.176 ns
   * - hold, fast
     - +0.041 ns
     - +0.025 ns

The project's own checks on the same layout: insertion 2.629 ns and skew 0.267 ns at the slow corner in the func mode (2.726 and 0.364 ns in shift and capture), hold cells 1.40% of cell area, chains of 2,121 and 2,122 flops (ratio 1.0005), no TopMetal2 shape, drop 0.52% and the busiest supply segment at 51% of its DC limit with 25% margin on the current.
The RAM clock advance misses its window (``cts_ram_feed.rst`` and the README), and three lane thirds are over the 70% density bar at placement (``placement_density.rst``).
