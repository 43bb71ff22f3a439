RAM clock feed
==============

The RAM clock pins are left out of the tree and fed afterwards, so that they arrive 0.3 to 0.5 ns ahead of their read capture flops at the slow corner.
The first version of ``flow/ram_clocks.tcl`` chose for each RAM the tree net whose arrival, plus an estimated buffer and wire delay, came nearest the target, and corrected the estimate from what it measured, round after round.
The rounds oscillated between two nets and never settled, and the repairs after the feed moved the arrivals again.

.. code-block:: text

   u_lane2.u_table.u_table_attr.u_ram  func_slow  advance 0.183
   u_record_buffer.u_slice4.u_ram      func_slow  advance 0.696
   u_record_buffer.u_slice5.u_ram      func_slow  advance -0.014   (earlier round)

Near some RAMs no tree net was early enough within 200 um, because the upper levels of the tree run along the lane bands and the record channels hold only leaves.
A buffer at the RAM that reached 400 um back brought the edge at the RAM pins to 270 ps.

The feed now tries the best 16 candidate nets of every RAM side by side, one estimate of the parasitics per trial, and keeps the net that measures best, with no net over the fanout limit of 8.
The buffer stands at the feeding net's pin, so the tree takes only a stub, and a feed longer than 250 um gets a second buffer beside the RAM.
Feed points on the far side of a RAM row or pair are refused, since their wire has to pass a crowded gap.

.. list-table::
   :header-rows: 1

   * - Version
     - Advance at slow, capture flops (ns)
     - Clock pin slew at slow (ps)
   * - estimate and correction, 3 rounds
     - -0.01 to 0.70
     - up to 91
   * - 12 trials, one buffer, reach 400 um
     - 0.37 to 0.51
     - up to 268
   * - 16 trials, second buffer over 250 um
     - 0.39 to 0.45
     - up to 83

The figures are from the clock tree stage on estimated wires.
At the fast corner the same structure gives 0.08 to 0.25 ns, since every delay of the tree shrinks by about half.

The physical design has since restated the bound as what the timing needs: each RAM clock pin no later than the mean of its read capture flops and at most 0.6 ns before it, at every corner and mode, with the feed aiming at 0.3 to 0.5 ns at the slow corner.
On route-13's extracted layout the clock check reads 0.058 to 0.530 ns at slow and 0.026 to 0.255 ns at fast, and passes in every mode (signoff-7).
