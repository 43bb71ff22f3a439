ECO of release 1.1: the trigger-only bit
========================================

Release 1.1 adds a trigger-only bit to each predicate as a functional ECO on release 1.0's final layout (route-13).
The RTL change is ``eco/rtl.patch``, and ``eco/layout.tcl`` edits a copy of 1.0's final database.
No tool computes the edit: the script finds its objects by name (the enable flops, the address, strobe and write-data registers of each lane's register block, the match and push registers at L5 and L6, the read-data registers and the core's ID read path) and adds hand-written logic beside them.

Edit
----

Each lane gets ten scan flops named as synthesis names registers (``u_laneK.u_regs.pred_trigger_only[p]``), each loaded through a mux from write-data bit 1 when ``PRED_CTRL`` of its predicate is written.
A decoder of the lane's registered address gives the ``PRED_CTRL`` word select for writes and reads, and bit 1 of the registered read data takes an OR of the new bits under that select.
The push into the match FIFO becomes an OR of the match bits of predicates that are not trigger-only, taken from the D inputs of the ``s6_match`` registers, and the 18 cells that formed the old OR of all match bits are removed.
``ID`` bit 8 is cleared and bit 9 set while ``ID`` is read, for version 0x02.
Every new load on a net of release 1.0 hangs on a small buffer beside that net's driver, so that the new wires add nothing to the paths the net already carries.

The new cells are placed beside their anchors, and detailed placement legalizes them with every cell of release 1.0 locked.
The fillers are taken out first and put back under their own names wherever no new cell stands.
Repeaters, setup and hold repair then work on the new nets only, since every cell and net of release 1.0 is marked do-not-touch meanwhile.
Only the nets whose pins changed lose their wires and are routed again.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - eco1-1
     - each new cell at the middle of the cells on its nets
     - setup -1.067 ns: a push input and an address decoder placed 200 um away loaded 1.0's match net (0.198 pF, 1.87 ns) and an address net
   * - eco1-2
     - each cell beside its anchor registers, new nets repaired alone
     - setup -0.275 ns: 1.0's address flops still drove the decoder's wires (0.186 pF on ``address_q[13]``) on paths into ``reg_rdata``
   * - eco1-3
     - new loads on 1.0's nets behind tap buffers
     - setup -0.131 ns: one 500 um wire from a push input to its OR tree was not buffered under the libraries' 2.5 ns edge limit
   * - eco1-4
     - new nets repaired to 0.8 ns edges with a setup margin of 0.15 ns, and antenna repair on the global routes
     - setup +0.174 and hold +0.041 ns, as 1.0; but each new flop on its twin's clock leaf took four leaves to a fanout of 12 against 8, and the antenna repair moved 322 nets of 1.0 (1,628 nets rerouted); the first sign-off trial also found new cell and net names equal
   * - eco1-5
     - each new flop on the nearest leaf with room under the fanout limit
     - hold -0.178 ns: one such leaf also fed clock gates, and its new branch moved the clocks of the predicate words behind them
   * - eco1-6
     - leaves of scan flops alone, hold repair of the new paths, antenna repair that leaves 1.0's nets as they are
     - setup +0.174 and hold +0.041 ns, 499 cells added; sign-off (signoff-eco1-1) failed the clock pin slew at the typical corner, 335 ps against 150 ps at 97 pins, on the leaves that had grown a long branch to a flop beside its twin
   * - eco1-7
     - each new flop beside a flop of the leaf nearest its twin, and stitched into the chain just ahead of that flop
     - setup +0.174 and hold +0.041 ns at the routing stage, 529 cells added, the new flops' clock pins at 20 to 42 ps at typical in OpenSTA; sign-off in the release run signoff-8 failed setup by 0.143 ns (below)
   * - eco1-8
     - new nets repaired to 0.5 ns edges with a setup margin of 0.5 ns
     - kept: the changed endpoints read +0.763 ns of setup at least and +0.267 ns of hold, 601 cells added

Release run signoff-8
---------------------

Commit 796824a was cloned into an empty folder and ``make signoff SIGNOFF_FLAGS=--record`` ran once, from synthesis to the last step of both releases.
The flow rebuilt route-13 exactly (the final DEF equals that of signoff-7 byte for byte), and the 1.1 edit reproduced eco1-7 exactly.

Release 1.0 passed as in signoff-7: SIGNOFF PASS with 29 checks passed (lock, frozen, levels, faults and record not applicable, the record because the run renewed it), setup +0.1755 ns and hold +0.0250 ns, and every own check, view check, gate-level bench and the equivalence proof passed but ``check-density``, which stays open.

Release 1.1 failed one check of the 31 that apply:

.. code-block:: text

   FAIL  slack        76 of 78 items passed
         fail setup/func/slow_1p08V_125C: -0.14304 ns (at least 0), u_lane2.u_table.s5_cycle$_DFF_PN0_/Q
              to u_lane2.u_record.s6_push$_DFF_PN0_/D; 1 of 70165 endpoints miss, by 0.143 ns in all
   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF FAIL tabouret_bcr_eco1 (not signed off): 29 passed; failed: slack

The path runs from lane 2's match logic through the new store gate of predicate 4, beside its match register, and a buffer that drives 312 fF of wire to the push's OR tree 500 um away, whose input then rises in 0.97 ns:

.. code-block:: text

        12.2  0.2575  0.3252  7.9776 ^ eco1_lane2_pred4_stored/Y (sg13g2_nor2b_1)
       311.9  0.9654  0.7139  8.6915 ^ load_slew61462/X (sg13g2_buf_2)
         5.6  0.0850  0.8747  9.5662 ^ eco1_lane2_push_o01/X (sg13g2_or4_1)

The edit's own timing read this path at +0.314 ns.
Sign-off's slow corner takes 12% more wire capacitance and a 5% derate, which on a path of 7 ns cost the 0.46 ns between the two.
The repairs of the edit had held the new nets to 0.8 ns edges and 0.15 ns of setup margin, so eco1-8 holds them to 0.5 ns edges and 0.5 ns of margin.

The same run showed a fault of ``make signoff`` itself in the 1.1 steps: the bench files given to each own check were quoted inside the step's own quotes, so the shell split every step there.
Each 1.1 check then ran with the bench package alone, which left ``eco1-check-power`` without its bench (the simulator found no top module), and the second half of each step, a file name, was run as a step of its own and failed.
The 1.1 view checks passed, but the pin comparison of that commit failed on the antenna figures of ``clk_core``, which the fix of 88c44d0 prints and no longer judges.
Each 1.1 check now runs through a target of its own (5563b38).
The other 1.1 steps passed: the clock, scan-enable, hold, scan, floorplan and TopMetal2 checks, the gate-level benches and the equivalence proof.
The run took 11,307 s (188 minutes) and exited with 2.

Sign-off of eco1-8
------------------

The edit of commit fa9684a (eco1-8) was signed off in the work tree with ``--record``, as signoff-eco1-2, which wrote the first record row of the 1.1 configuration into ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items     ports, pins, pin order, outline, placement and clock tree; 18 removed cells
                                          and 40 new clock sinks listed under except
   PASS  goals        8 of 8 items     cells_added 601 (at most 640), cells_removed 18, cells_moved 0,
                                          cells_resized 0, nets_rerouted 2074 (at most 2500), accept rate 1000
   PASS  slack        78 of 78 items   setup +0.1755 ns, hold +0.0250 ns
   PASS  clocks       38 of 38 items   port skew 0.131 ns (clk_core, slow), clock pin slew 142 ps of 150 (typical)
   PASS  equiv, rtl   against the synthesis of the patched RTL and the patched RTL
   PASS  ir           0.53% (VSS); power 138.3 mW
   PASS  mutants      28 of 30 and 20 of 20; survivors 13 and 24
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tabouret_bcr_eco1: 31 passed; not applicable: levels, faults, record

The project's own checks ran on the same layout in the work tree: clock insertion 2.746 ns and skew 0.395 ns (shift, slow), RAM pins 0.058 to 0.529 ns ahead at slow and 60 of 72 in the aim; scan-enable tree 11.015 ns at slow; hold cells 1.40%; 16 chains of 2,121 to 2,130 flops; floorplan and TopMetal2 pass; power 137.3 mW for the workload against 125.3 mW for the self-test, busiest segment 52% of its DC limit at 1.25 times; the view checks pass with the LEF's pins equal to 1.0's and the models within 2.3 ps of the flat block at fast; the gate-level TAP, self-test and scan benches pass with the cut chain found; and the equivalence tool proved the netlist equal to the patched RTL.

Release runs signoff-9 and signoff-10
-------------------------------------

signoff-9 cloned commit 1f82f6a into an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` with ``HOME`` unset.
The flow rebuilt both layouts from synthesis: 1.0's final DEF equals that of route-13 and signoff-8 byte for byte, and the 1.1 edit gave the DEF of eco1-8 byte for byte.
1.0's sign-off then passed 28 checks and stopped on LVS with ``magic exited with -11``: the layout-versus-schematic step runs magic, which crashes as it starts when ``HOME`` is unset (exit 139 with no layout at all) and runs with ``HOME`` set to an empty folder.
The run was stopped in the 1.1 steps and is not counted; ``make signoff`` needs ``HOME`` set, as the README says.

signoff-10 cloned commit f2f4b14 (1f82f6a with one line of the mutant record) into an empty folder beside the locked limits, so that the sign-off compared the lock, and ran ``make signoff SIGNOFF_FLAGS=--record`` once with ``HOME`` set to an empty folder, from synthesis to the last step of both releases.
The final DEFs of 1.0 and 1.1 equal those of signoff-9 byte for byte, and the record left ``runs/signoff.csv`` unchanged: every figure that it wrote equals the rows already recorded for route-13 and for eco1-8 (signoff-eco1-2).

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  slack        78 of 78 items passed
   SIGNOFF PASS tabouret_bcr: 30 passed; not applicable: frozen, levels, faults, record

   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        78 of 78 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS tabouret_bcr_eco1: 31 passed; not applicable: levels, faults, record

Both releases give setup +0.1755 ns and hold +0.0250 ns; 1.1 gives 138.27 mW, 13.969 m of wire and 3,293,454 um2 of cells, as in signoff-eco1-2.
Every own check of 1.0 passed but ``check-density`` (0.702, 0.716 and 0.711 in three lane thirds, open in the pending list), and the view checks, gate-level benches and equivalence proof of 1.0 passed.
Every step of 1.1 passed, with the figures of eco1-8: clock insertion 2.746 ns and skew 0.395 ns (shift, slow), RAM pins 0.058 to 0.529 ns ahead at slow with 60 of 72 in the aim, scan-enable tree 11.015 ns and slew 1.744 ns of 2.507 at slow, hold cells 1.40%, 16 chains of 2,121 to 2,130 flops (ratio 1.0042), power 137.3 mW for the workload with the busiest segment at 52% of its DC limit at 1.25 times, TopMetal2 clean, the view checks with the LEF's pins equal to 1.0's, the gate-level benches, and the equivalence proof against the patched RTL.
The sign-off of 1.0 took 4,393 s and that of 1.1 3,701 s; the whole run took 15,848 s (264 minutes), the last 37 of them beside a CI run of commit 502ea61 (which passed in 34 minutes), and exited with 0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-7)
     - Release 1.1 (eco1-8, signoff-eco1-2)
   * - cells added, moved, removed
     - 
     - 601 added, 0 moved, 18 removed (the old push OR trees), 0 resized
   * - nets routed again
     - 
     - 2,074, of which the edit touched 897
   * - setup, worst of all modes and corners
     - +0.1755 ns
     - +0.1755 ns
   * - hold, worst of all modes and corners
     - +0.0250 ns
     - +0.0250 ns
   * - clock insertion (shift, slow)
     - 2.740 ns
     - 2.746 ns
   * - clock skew (shift, slow; func, slow)
     - 0.377 ns; 0.271 ns
     - 0.395 ns; 0.270 ns
   * - RAM clock pins ahead of their capture flops (slow)
     - 0.058 to 0.530 ns
     - 0.058 to 0.529 ns
   * - hold cells
     - 1.40%
     - 1.40%
   * - scan chains
     - 2,121 to 2,122 flops (33,949)
     - 2,121 to 2,130 flops (33,989), ratio 1.0042
   * - scan-enable tree at slow
     - 10.919 ns
     - 11.015 ns
   * - power, full-rate workload
     - 137.85 mW
     - 138.27 mW
   * - static IR drop (VSS)
     - 0.524%
     - 0.526%

Bench phase of the hand-over order
----------------------------------

Review row E8 found that storing, handed from one predicate to another in the wrong order, drops the records compared between the two writes.
The interface gives the order, and ``test=trigger_handover``, the seventh phase of ``test=trigger``, runs it: predicates 2 and 3 of lane 0 both match every cycle record, and storing is handed between them 16 times in mid-traffic, each time by clearing the trigger-only bit of the new one before setting that of the old one.
The phase fails unless ``MATCHES`` of lane 0 has counted every cycle record that ``CYCLES`` counted, beside the bench's record-by-record comparison.
``+handover_reversed`` sets the old one's bit first, and the phase must then fail.

These runs were made on the patched RTL of commit 6cc7c74 with the new ``eco/tb.patch``, in Verilator, on the bench that sign-off builds:

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Result
   * - ``+test=trigger_handover``
     - 1 to 5
     - pass; 2,008 to 2,045 cycle records of lane 0, every one kept, 397 to 416 of them compared during the writes of a hand-over
   * - ``+test=trigger_handover +handover_reversed +max_errors=100000``
     - 1 to 3
     - fail as it must: lane 0 kept 1,748 of 2,021, 1,729 of 2,008 and 1,744 of 2,026 cycle records; the record comparison and ``MATCHES`` against the model fail as well
   * - ``+test=trigger``
     - 1
     - pass, seven phases in 3.7 s

Failed or unchecked on the way
------------------------------

- signoff-8, the clean checkout of 796824a, did not sign off 1.1: its setup miss and the step fault above were fixed afterwards, and signoff-10 signed off the fixed commit from a clean checkout.
- signoff-9 failed 1.0's LVS because ``HOME`` was unset in its shell (above); it was stopped and is not counted.
- Placement density is not measured for 1.1, whose edit places 601 cells into 1.0's placement without placing again.
- CI runs the 1.1 bench, mutants and coverage and, from commit 502ea61, the 1.1 layout stage held to the routing bars; the 1.1 view checks, gate-level benches, equivalence and sign-off run only under ``make signoff``.
