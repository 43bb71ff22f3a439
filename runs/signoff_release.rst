Release run signoff-7
=====================

Commit d4219c3 was cloned into an empty folder and ``make signoff`` ran once, as one command, from synthesis to the last step.
It took 5,754 s (96 minutes) on 2026-12-25 and exited with 0.
The flow rebuilt route-13 exactly: the routing stage read setup +0.174 ns and hold +0.041 ns with 0 router markers, and the final DEF is byte for byte the one that signoff-6 judged.

Sign-off
--------

The sign-off command (signoff 1.6d) ran in 51 minutes without ``--record``, so its record check compared the run with ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      2 of 2 items     flow/pin_order.tsv and doc/scan_chains.def equal the built ones
   PASS  slack        78 of 78 items   setup +0.1755 ns (func and bist, slow), hold +0.0250 ns (fast)
   PASS  clocks       38 of 38 items   port skew 0.113 ns of 0.5 (clk_core), clock pin slew 109 ps of 150
   PASS  electrical   37 of 37 items   worst slew 0.389 ns of 0.595 at a RAM data pin (slow)
   PASS  ir           2 of 2 items     0.458% (VDD), 0.524% (VSS), at most 1.6%
   PASS  drc          3 of 3 items     590 KLayout rules, 0 markers
   PASS  goals        3 of 3 items     die 8.1266e+06 um2 within 8,126,000 to 8,127,000; accept rate 1000
   PASS  record       17 of 17 items
   PASS  mutants      28 of 30 and 19 of 20 caught; survivors 13, 24 and 109
   SIGNOFF PASS tabouret_bcr: 30 passed; not applicable: lock, frozen, levels, faults

The lock check had nothing to compare, because the clone has no locked limits beside it; CI runs it the same way.
The figures equal those of signoff-6, and ``runs/signoff.csv`` was not renewed.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - check-clocks
     - pass in every mode: insertion 2.740 ns and skew 0.377 ns (shift, slow), RAM pins 0.058 to 0.530 ns ahead at slow and 0.026 to 0.255 ns at fast, 60 of 72 in the 0.3 to 0.5 ns aim
   * - check-scan-enable
     - pass: 10.919 ns and slew 1.741 ns at slow, against 20 ns and 2.507 ns
   * - check-hold
     - pass: 1.40% of cell area
   * - check-scan
     - pass: 2,121 to 2,122 flops, ratio 1.0005
   * - check-floorplan
     - pass
   * - check-density
     - open: 0.702, 0.716 and 0.711 in three lane thirds against 0.70, listed in ``signoff/pending``
   * - check-power
     - pass: workload 136.9 mW heavier than the self-test's 124.9 mW, busiest segment 51% of its DC limit at 1.25 times, taps 7.3 to 13.2 mA
   * - check-topmetal2
     - pass: no TopMetal2 shape
   * - check-views
     - pass: GDS, LEF, folder, the three models at most 1.4 ps more optimistic and 39.1 ps more pessimistic than the flat block on any port, and each mode's SDC and SPEF within 0.8 ps of sign-off's slack
   * - gate
     - pass: TAP, self-test (done 5,236 core cycles after the start, nine runs with two faulty RAMs each setting exactly their two fail bits), scan shift with ``tck`` still, and the cut chain found
   * - equiv
     - EQUIVALENT: the routed netlist against the RTL

The target ended with ``signoff: open in signoff/pending: check-density`` and ``signoff: every step passed or is listed as open``.

Not run
-------

The run checked no GDS density, since the sign-off configuration leaves the kit's density rules out, and it ran none of the kit's extra DRC rules, which sign-off leaves out in a design of this size.
