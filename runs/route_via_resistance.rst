Via resistance
==============

The first sign-off of the routed layout (``signoff_first.rst``) read hold at -0.373 ns at the fast corner in every mode, 1,128 endpoints, where the flow's own extraction read +0.113 ns.
The clock paths of the worst ends differed most: two stages of the tree took 0.445 and 0.495 ns at the fast corner in sign-off's reports, about three times the flow's figures.

.. code-block:: text

   clkbuf_2_1_0_clk_core/X -> clkbuf_3_3_0_clk_core   0.445 ns at fast (sign-off)
   clkbuf_leaf_22_clk_core/X -> clkbuf_7_12_0_clk_core 0.495 ns at fast (sign-off)
   clknet_2_1_0_clk_core: 0.318 pF and 1,474 ohm in the flow's SPEF, 0.318 pF and 5,038 ohm in sign-off's

The capacitance agreed and the resistance did not.
The platform's RC script sets every via to 2 ohm (TopVia1 0.4, TopVia2 0.22), a tenth of the technology LEF's 20 ohm (4 and 2.2), and ``set_layer_rc -via`` writes that value into the database, where extraction takes it.
Sign-off puts the LEF's values back before it extracts.
With the LEF's values the flow's extraction of the same net gives 5,020 ohm.

``flow/scenes.tcl`` now reads each cut layer's resistance from the technology LEF after the RC script, so the tree, the RAM feeds and every repair see the vias as sign-off does.
The tree's upper nets change layer often, and their skew rose from 0.26 to about 0.8 ns under the old values once routed.

The wider gap between branches then exposed a second fault (route-6): the repairs at global route moved the tree's root buffer next to the clock pin, as they do with the buffer behind an input, and every sink came about 1 ns later (latency 2.57 to 5.42 ns at slow, against 1.48 to 2.60 before the repairs).
The clock tree stage now marks every cell that drives a clock net dont_touch and FIRM once the tree and the RAM feeds are built.

.. list-table::
   :header-rows: 1

   * - Run
     - Via resistance
     - Setup at global route after repair (ns)
     - Clock latency at slow after repair (ns)
   * - route-2
     - platform's, 2 ohm
     - +0.100
     - not recorded
   * - route-5
     - LEF's, 20 ohm, incremental routes
     - -1.244 (stopped before detailed routing)
     - up to 4.48
   * - route-6
     - LEF's, full route after each round
     - -4.491 (stopped)
     - 2.57 to 5.42
