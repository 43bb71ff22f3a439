Worst paths of route-13
=======================

The worst setup and hold paths of the final layout, taken from the timing reports of the whole sign-off run signoff-6 on route-13 (commit 731313c), with extracted parasitics and the 5% derate.
Each mode's worst path over all its clock groups is listed at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Start
     - End
     - Dominated by
   * - func, bist
     - slow
     - setup
     - +0.175
     - ``u_record_buffer.u_slice0.u_ram`` (``B_CLK``)
     - ``u_record_buffer.u_slice0.rd_data[12]``
     - RAM clock-to-output
   * - func, bist
     - fast
     - setup
     - +2.507
     - ``rec_ready``
     - ``u_output.rec_data[43]``
     - east input budget
   * - func, bist, shift, capture
     - slow
     - hold
     - +0.169
     - ``u_lane2.u_table.s4_attributes[11]``
     - ``u_lane2.u_table.u_table_attr.u_ram``
     - RAM hold time
   * - func, bist, shift, capture
     - fast
     - hold
     - +0.025
     - ``u_lane1.u_table.u_table_time.u_collar.ram_bist_addr[0]``
     - ``u_lane1.u_table.u_table_time.u_ram`` (``A_BIST_ADDR[0]``)
     - RAM hold time
   * - shift, capture
     - slow
     - setup
     - +3.034
     - ``u_tap.tdo`` (falling ``tck``)
     - ``tdo``
     - TAP output budget
   * - shift, capture
     - fast
     - setup
     - +3.299
     - ``u_tap.tdo`` (falling ``tck``)
     - ``tdo``
     - TAP output budget

In shift and capture the worst ``clk_core`` setup path runs from ``scan_lockup_1`` to ``u_lane0.u_predicates_address.g_pred[6].g_word[2].stored[7]`` with +14.046 ns at slow, and the worst ``tck`` hold path is the done synchronizer's ``stage1`` to ``stage2`` with +0.075 ns at fast.

Setup at slow
-------------

The record buffer's read path has almost no logic: the RAM's data output drives the capture flop directly.
The RAM's clock-to-output takes 90% of the period, so the path is decided by that delay and by the clock arrivals at the two ends.

.. code-block:: text

   2.6808 ^ ram_clock_12/X (sg13g2_buf_8)
   2.6831 ^ u_record_buffer.u_slice0.u_ram/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   9.5964 ^ u_record_buffer.u_slice0.u_ram/B_DOUT[12]            6.9133 ns clock-to-output
   9.5967 ^ u_record_buffer.u_slice0.rd_data[12]$_DFF_PN0_/D
  10.1266 ^ u_record_buffer.u_slice0.rd_data[12]$_DFF_PN0_/CLK
   9.8966   clock uncertainty                                    -0.2300
  10.0798   clock reconvergence pessimism                        +0.1832
   9.7722   library setup time                                   -0.3076
            slack (MET)                                          +0.1755

The RAM pin's clock comes 0.248 ns after this capture flop's, and the common part of the two clock paths gives back 0.183 ns.
The pin ``B_CLK`` of slice 0 has the smallest advance on the mean of its capture flops at slow, 0.058 ns, where the clock feed aims at 0.3 to 0.5 ns.
Feeding that pin from a higher level of the tree, so that it comes about 0.25 ns earlier, would give this path as much more.

Hold at fast
------------

The self-test collars drive the RAM's test address and data pins straight from their flops, and the RAM's hold time at fast (0.266 ns) is larger than the flop's clock-to-output (0.174 ns).
The path holds because the RAM's clock pin comes 0.069 ns before the collar flop's clock, and because of the common clock path.

.. code-block:: text

   1.1238 ^ u_lane1.u_table.u_table_time.u_collar.ram_bist_addr[0]$_DFF_PN0_/CLK
   1.2979 ^ u_lane1.u_table.u_table_time.u_collar.ram_bist_addr[0]$_DFF_PN0_/Q   0.1741
   1.3010 ^ u_lane1.u_table.u_table_time.u_ram/A_BIST_ADDR[0]
   1.0548 ^ u_lane1.u_table.u_table_time.u_ram/A_BIST_CLK
   1.1048   clock uncertainty                                    +0.0500
   1.0104   clock reconvergence pessimism                        -0.0944
   1.2760   library hold time                                    +0.2656
            slack (MET)                                          +0.0250

The collars' paths into the RAMs have several nanoseconds of setup slack at slow, so a delay cell on each collar output would add hold margin at no cost to the period.
It would also add cells to the 1.40% hold-cell share, which has room under the 2% bar.
Neither change was made, because route-13 meets every bar of sign-off with these paths and each change would need another routed layout.

Other modes
-----------

In shift and capture the core clock runs at 25 MHz, so the ``tck`` output path to ``tdo`` is the worst setup path.
It is launched on the falling edge of ``tck`` and has half the 50 ns period less the TAP's 20 ns output budget, so the clock insertion and the flop's delay fit in the remaining 5 ns with 3.0 ns to spare.
The self-test mode has the functional mode's clocks and paths, and its worst paths are those of func.

Not checked here
----------------

The typical corner's reports were read only for the table of slacks in the sign-off record, and paths other than the worst of each mode and corner were not examined.
