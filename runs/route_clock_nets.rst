Clock nets routed first
=======================

Run route-1 met setup and nearly met hold on the flow's own extraction (+0.432 and -0.003 ns), but the RAM clock advance, which was 0.39 to 0.45 ns after the tree, spread from -0.01 to 0.74 ns after routing.
The arrivals at the flops had split into two groups 0.4 ns apart, with the whole of lane 2's predicates and lane 0's match FIFO in the late one.

.. code-block:: text

   clknet_2_1_0_clk_core  routed 5,105 um, bounding box 2,050 um
   clknet_6_39_0_clk_core routed 3,403 um, bounding box 786 um
   clkbuf_2_1_0 -> clkbuf_3_3_0   0.809 ns at slow (0.23 ns on the tree's estimate)

Both nets cross a RAM row, where only the two 20 um gaps of each row carry vertical wires, and the router had filled those gaps with the lane logic that crosses the rows (30 to 50 nets a gap) before the clock nets came.
The tree had been balanced on straight wires, so every branch behind a detour came late.

Every clock net now gets a greatest length of 1.5 times its bounding box plus 50 um (``set_net_routing -max_length`` in the routing hook), which routes it first and keeps it near its length.
The nets of the RAM clock feeds were created as signal nets and were left out of that list, and two of them took detours of 3,173 and 4,394 um (route-3), so they are now clock nets too.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold WNS (ns)
     - RAM advance at slow (ns)
   * - route-1, clock nets queued with the signals
     - +0.432
     - -0.003
     - -0.01 to 0.74
   * - route-3, clock nets first, feed nets not
     - +0.419
     - -0.111
     - -0.22 to 0.51
   * - route-4, feed nets first as well
     - +0.255
     - +0.066
     - 0.37 to 0.52

All figures are the flow's own, at 8 scenes on its extraction with the platform's via resistance, which turned out to be a tenth of the LEF's (see ``route_via_resistance.rst``).
