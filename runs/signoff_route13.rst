Whole sign-off of route-13
==========================

The layout of route-13 (commit 731313c) was rebuilt from a clean checkout by the CI run of that commit, which reproduced the routing stage's figures exactly (setup +0.174 ns, hold +0.041 ns, 0 router markers), and ``make handoff`` then wrote the final layout and views.
``signoff run signoff/tabouret_bcr.toml -j 8 --record`` (signoff-6, signoff 1.6d) ran on it with no open items listed, in 48 minutes.
A first run of the same command (signoff-5) was stopped by the kernel for memory about 22 minutes in, while a placement experiment and the clock checks ran beside it; it gave no verdict.

The verdict was SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record had nothing to judge (record wrote ``runs/signoff.csv``).
The slew miss of signoff-4 is gone: the routing stage now repairs slew on the extracted wires (``route_convergence.rst``).

.. code-block:: text

   PASS  slack        78 of 78 items   setup +0.176 ns (func and bist, slow), hold +0.025 ns (fast)
   PASS  clocks       38 of 38 items   port skew 0.113 ns of 0.5 (clk_core, lane 2 inputs), clock pin slew 109 ps of 150
   PASS  electrical   37 of 37 items   worst slew 0.389 ns of 0.595 at a RAM data pin (slow)
   PASS  drc          3 of 3 items     590 KLayout rules, 0 markers
   PASS  ir           2 of 2 items     drop 0.458% (VDD), 0.524% (VSS), at most 1.6%
   PASS  routing, antenna, lvs, grid, macros, placement, parasitics, corners, sdc, constrained, exceptions
   PASS  power        137.85 mW on the bench's workload run, typical
   PASS  bench, coverage (100% of lines and branches), mutants (28 of 30, 19 of 20), gatesim (24 items), equiv, rtl
   SIGNOFF PASS tabouret_bcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout (``make checks`` pieces, ``make gate``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion and skew
     - insertion 2.740 ns, skew 0.377 ns (shift and capture, slow); 2.634 and 0.271 ns (func and bist, slow): pass
   * - RAM clock advance, 0.3 to 0.5 ns
     - 0.058 to 0.530 ns at slow (12 pins out), 0.026 to 0.255 ns at fast (all 72 out): miss
   * - hold cells
     - 1.40% of cell area: pass
   * - scan chains
     - 2,121 to 2,122 flops, ratio 1.0005: pass
   * - density by region at placement
     - 0.702, 0.716 and 0.711 in three lane thirds: miss (``placement_density.rst``)
   * - floorplan, TopMetal2
     - pass; no TopMetal2 shape
   * - drop and current density
     - workload 136.9 mW is heavier than the self-test's 124.9 mW; busiest segment 51% of its DC limit at 1.25 times the current: pass
   * - gate-level TAP, self-test, scan shift
     - pass; a chain cut by one flop fails as it must
