Routing that converges
======================

Once the flow took each via at the technology LEF's resistance (``route_via_resistance.rst``) and held the tree's cells FIRM after the tree stage, the routing stage no longer closed.
A clean checkout stopped at global route with -1.61 ns, and the runs below went the same way.
Each round of repair at global route ended worse than the one before.

.. code-block:: text

   route-7, after each round   WNS -0.648, -1.063, -1.270 ns   TNS -100, -1,008, -2,337 ns   endpoints 723, 4,490, 5,999
   route-7, after antennas     -3.561 ns  u_core_regs.reg_wr -> u_lane0.u_regs.write_data[5]
   recovery, u_core_reset_sync.stage2 -> u_output.rec_data[20]/RESET_B: 80 buffers in series, 8.6 ns

Two faults fed each other.
The global router was given only 35% of Metal2 and 50% of Metal3 and ran 3,771 gcell edges over that capacity, mostly at the mouths of the row B gap, so it sent nets of 0.6 pF round the RAM rows.
The slew repair of every round then buffered such nets where they now lay, and each round's incremental route moved a few more, so the reset tree and the register bus grew into chains of buffers that no setup repair could undo.

The layer adjustments are now 0.4, 0.3, 0.1 and 0.1 on Metal2 to Metal5, slew is repaired in the first round only, the stage goes on to detailed routing from a global-route slack of -0.6 ns or better, and setup and hold are repaired again on the extracted wires.
The detailed router still finished with no marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Edges over capacity at global route
     - Setup after global-route repair (ns)
     - Setup, hold after detailed routing (ns)
     - Hold cells (share of cell area)
   * - route-7
     - 3,771
     - -3.561 (stopped)
     - not routed
     -
   * - route-8
     - 950
     - +0.035
     - +0.184, +0.118
     - 3.07%

A sign-off run of slack, clocks and electrical on route-8's final layout (signoff-3) read setup +0.125 ns and hold +0.108 ns, within 60 and 10 ps of the flow, and passed slack and electrical, the signal slew and port buffer items included.

Route-8 spent 3.07% of the cell area on hold cells, over the 2% limit, although before its repair only 13 endpoints missed hold at the fast corner.
The repair margin of 0.1 ns padded every endpoint below it, 1,309 in all and 1,127 of them scan shift hops (SCD pins), with about four cells each.

.. code-block:: text

   hold slack at the fast corner after detailed routing, before repair (func mode, 60,298 endpoints)
   below 0       13
   below 0.03    79
   below 0.05   151
   below 0.1  1,309   (1,127 SCD, 74 RAM inputs)

With the flow's hold reading within 10 ps of sign-off's, the margin is now 0.03 ns over the constraints' 50 ps of hold uncertainty.
