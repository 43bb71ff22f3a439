First synthesis and the choice of NPRED
=======================================

The full RTL was synthesized at the slow corner with the core clock at 7.692 ns, at three predicate counts, from commit 997ec2c (``make synth NPRED=N``).
Registers are kept by name, so the counts include every register that the RTL writes.

.. list-table::
   :header-rows: 1

   * - NPRED
     - Cells
     - Registers
     - Area (um2, RAMs included)
     - Synthesis estimate of worst slack (ns)
   * - 9
     - 102,362
     - 32,878
     - 4,351,145
     - -1.44
   * - 10
     - 105,788
     - 33,998
     - 4,432,596
     - -1.51
   * - 11
     - 109,315
     - 35,118
     - 4,512,399
     - -1.28

A predicate costs about 3,450 cells over the four lanes.
The specification's size of about 105,000 cells is nearest at NPRED = 10 (0.8% above it), which is also the planned value, so NPRED stays 10.
The area includes the 2.06 mm2 of RAM, and the cells take about 2.37 mm2 before scan, which the floorplan stage counts as scan flops.

Before this run, a synthesis at NPRED = 10 missed the clock by 2.67 ns on the lanes' 32-bit event counters, which mapped to 32-stage carry chains (``u_lane1.u_regs.cycle_count[0]`` to ``cycle_count[31]``, 31 gates).
The counters were rebuilt as two 16-bit halves with the carry decided a count ahead, and that path left the list.
The synthesis estimate above counts wires from fan-out alone before any repair, and placement with repair met setup (see the placement record).
