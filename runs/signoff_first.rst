First whole sign-off of the routed layout
=========================================

The layout of route-2 (commit 39412ff, ``make final``) was run through ``signoff run signoff/tabouret_bcr.toml -j 8`` in 61 minutes.
The verdict was SIGNOFF FAIL, with 25 checks passed and drc, slack, clocks, electrical and record failed.
An earlier run on route-1 stopped at every netlist check, because the RAM clock buffers' nets had the names of their instances (``ram_clock_0``), which the netlist reader refuses; the flow now names those nets ``ram_clock_N_out``.

Passed: lock, design, bench (12 runs), size (105,770 synthesized cells), coverage (100% of lines and branches, two unreachable state codes excluded), mutants (28 of 30 and 18 of 20), gatesim, equiv, rtl, structure, crossings (18 items), placement, macros, grid, routing, antenna, power (138 mW on the workload run), ir, lvs, corners, parasitics, constrained, sdc, exceptions, goals (``bench_accept_permille`` 1000).

Failed items, from the report:

.. code-block:: text

   FAIL  slack  hold/func/slow_1p08V_125C: -0.22369 ns, u_lane3.u_table.s4_time[19] to u_lane3.u_table.u_table_time.u_ram/A_DIN[19]; 55 of 70072 endpoints
   FAIL  slack  hold/func/fast_1p32V_m40C: -0.42321 ns, u_lane3.u_table.s4_time[29] to u_lane3.u_table.u_table_time.u_ram/A_DIN[29]; 1141 of 70072 endpoints
   FAIL  clocks port_skew/func/slow_1p08V_125C/clk_core: 0.7715 ns (at most 0.5), u_lane2.u_input.s0_data[121]; 39 of 662 port registers
   FAIL  clocks slew/func/typ_1p20V_25C: 195.75 ps (at most 150); 5 of 34004 pins
   FAIL  electrical slew/func/slow_1p08V_125C: 10 pins over, worst fanout35130/A 3.017 ns (at most 2.507)
   FAIL  electrical port_buffers: 94 ports meet logic with no buffer
   FAIL  drc rule/topmetal1_pin_Offgrid: 64 markers; rule/NW.b1: 1 marker

Setup closed in every mode at the slow corner (worst +0.166 ns).
Hold is the main miss: the flow's own timing, with its own extraction, read +0.113 ns at the fast corner, where sign-off reads -0.423 ns into the table RAM data inputs.
The flow's hold repair therefore needs the sign-off parasitics (an ECO on the routed database that reads signoff's SPEF) and more margin on the RAM inputs.
The west port registers need a tree branch of their own to sit within 0.5 ns of the mean arrival, the supply tap pins must be put on the 5 nm grid, and the input ports need buffers.
None of these was attempted in this run; each stands in signoff/pending.
