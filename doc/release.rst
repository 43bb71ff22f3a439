Release 1.0
===========

Release 1.0 of ``tabouret_bcr`` carries the layout of route-13, rebuilt from a clean checkout of commit d4219c3 by one ``make signoff`` (run signoff-7, 2026-12-25, 96 minutes).
The sign-off command gave SIGNOFF PASS with 30 checks passed and the outline goal of 8,126,000 to 8,127,000 um2 met by the frozen die of 3,973.92 x 2,044.98 um.
The run is recorded as Release run signoff-7 in the run records, and its figures equal those of the whole sign-off signoff-6 of the same layout.

Hand-off views
--------------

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
------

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

Open
----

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
