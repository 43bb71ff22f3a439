Release 1.4: the merge's order at a disable and around the time circle
======================================================================

Release 1.4 mends two faults of the merge and measures the clock limits on each corner's parasitics.
It is laid out afresh from its patched RTL by the flow of release 1.0, inside the outline frozen with the RTL, and the spare cells of release 1.2 are added to its final layout by 1.2's own scripts (``eco/release_1.4.mk``).

Faults
------

A lane disabled in traffic let a later record of another lane pass an earlier record of its own.
The merge ignored a disabled lane's watermark and held the other lanes only while the disabled lane showed a match FIFO head, so from the cycle in which ``CTRL`` cleared the enables a head of lane 1 was taken while lane 0's older record was still in its L0 to L6.
With lane 0 storing a record every fourth cycle and lane 1 one record in four, 3 to 8 of 24 disables wrote a record out of order on release 1.3, and the same happened at equal times between lanes 1 and 2.
In 1.4 a lane's watermark stays in force after its enable falls until the lane holds no record.
The merge reads that as the enable, two delayed copies of it and the lane's ``idle``, because a record can still be transferred in the cycle in which the enable falls and ``idle`` shows a transfer two cycles late.

Three lanes whose times stood around the 32-bit circle, such as 0, 0x55555555 and 0xAAAAAAAA, never wrote their records again, even once the lanes were disabled, and no enable was taken until ``rst_core_n``.
The merge ordered each pair of candidates by the sign of their 32-bit difference, which is no order once the candidates span more than 2^31 ticks: each candidate lost to another, and none was taken.
In 1.4 the candidates are ranked by how far their times lie after the point 2^31 ticks before the last record taken, which a new 32-bit register keeps and the enable write clears.
The rank is total, and it equals the sign comparison while the candidates lie within 2^31 ticks at or after the last record taken, which source rule 3 ensures.
Each candidate's rank needs one more 32-bit difference, taken beside the pairwise ones, so the compare stays one carry chain deep.

The clock check and the scan-enable check read the nominal extraction at every corner, while sign-off and the hand-off views scale it by 1.12 at slow and 0.88 at fast.
They now read each corner's scaled parasitics, so that they judge insertion, skew, the RAM clock advance and the scan-enable settling on the wires that the block is signed off and delivered with.

Tests
-----

Two bench runs show the faults (``eco/tb_1.4.patch``), and both fail on the RTL of 1.3 and pass on that of 1.4 (seeds 1, 2, 3 and 7).
``test=disable`` clears the enables of a leading and a trailing lane 48 times in traffic, with lane 1 three ticks ahead of lane 0 and then lanes 2 and 1 at equal times, each disable one cycle later into the stream, and the bench's model predicts the stored records of enabled and disabled lanes in time order.
On 1.3 it fails at the first disable (``record 7: got lane 1 time 00000015, expected lane 0 time 00000014``).
The trailing lane takes a record every other cycle rather than every fourth, because a record every fourth cycle with delta 4 breaks source rule 2 as the bench checks it.
``test=circle`` stores one record on each of lanes 0 to 2 around the time circle (1, 0x55555556 and 0xAAAAAAAB; 1, 0x40000001 and 0x80000001; 1, 0x80000001 and 1), the lanes carried there by time-only records with delta 0xFFFF, and expects all three records out within 2,000 cycles of the disable in any order, ``STATUS`` drained and empty, and the next enable taken.
On 1.3 none of the three records leaves (``3 expected records not seen after 2000 cycles``).
The merge run now checks its lane disabled in mid-traffic in time order too.
The model tests of 1.4 (``eco/model_1.4.patch``) pass on the model unchanged, which has no lane pipeline, and fail on copies broken to keep a disabled lane's watermark in force or to break ties to the higher lane.

Layout
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - rel14-1
     - the flow of 1.0 on the patched RTL of 1.4
     - stopped at the floorplan check: the flow sized the outline again from the cell area, 106,720 cells against 105,770 in 1.0, which gave a die 7.7 um wider and moved the east pins and ``scan_in[13]``, so the built pin order differed from the committed one
   * - rel14-2
     - the outline frozen with the RTL kept by ``eco/floorplan_1.4.tcl``, then the spares of 1.2 added by ``eco/spare_sites.py`` and ``eco/spares.tcl``
     - kept: routed with no router marker and no antenna fault, setup +0.482 ns at slow and hold +0.045 ns at fast on the flow's extraction; 138 clusters of spares, reach 235.38 um

The kept layout run took about 24 minutes on 8 threads: synthesis 2, floorplan and placement 1, the tree and its repair 6, routing and extraction 9, the final stage 2 and the spares 4.

Sign-off
--------

A whole sign-off of rel14-2 in the work tree (signoff-rel14-1, 4 jobs) was killed by the machine's memory after 12 minutes, with 9 checks passed, when an equivalence proof and five clock checks ran beside it (48,327 MB).
The sign-off process itself held 19.4 GB, and each clock check up to 3.9 GB.
A second one (signoff-rel14-2) was stopped after two minutes, when the bench of 1.4 was complete, to start the release run instead.

The release run signoff-16, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 03227d2 beside the locked limits with ``HOME`` set to an empty folder, took 113 minutes.
It rebuilt the layout in about 23 minutes, and its final DEF equals that of rel14-2 byte for byte.
The sign-off (84 minutes at 6 jobs) passed 31 checks with the lock compared, and wrote the 15 figures of ``tabouret_bcr_rel14`` into ``runs/signoff.csv``.
The frozen table holds the flow's final layout against the spare stage, and the goals allow the provision's 2,774 cells.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 715 s
           note: clock_tree: frozen.except allows 276 changes
           note: logic: frozen.except allows 276 changes
   PASS  mutants      2 of 2 items passed, 3095 s
           note: survivor 13 (all): build/rel14/src/rtl/bcr_lane_record.sv:98: u_bist.hold stuck at 0 in '~hold', in the logic of u_lane3.u_record.watermark
           note: survivor 24 (all): build/rel14/src/rtl/bcr_trigger_pipe.sv:14: u_lane0.u_trigger.hop1 is never reset
           note: survivor 106 (control): build/rel14/src/rtl/bcr_lane_record.sv:98: '~hold' stuck at 1, in the logic of u_lane2.u_record.watermark
   PASS  routing      6 of 6 items passed, 5049 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_accept_permille=1000 bench_cycles=3615 synth_cells=1.067e+05 die_area_um2=8.1266e+06 core_area_um2=7.8163e+06 cell_area_um2=3.3586e+06 wire_length_um=1.3526e+07 power_mw=138.67 period_ns=7.692 setup_slack_ns=0.26671 hold_slack_ns=0.029069 ...
   SIGNOFF PASS tabouret_bcr_rel14: 31 passed; not applicable: levels, faults, record

The worst setup path is a lane clear into a lane 3 protocol register, +0.267 ns at slow, and the worst hold +0.029 ns at fast.
Every project step passed beside and after it: the clock, scan-enable, hold, scan, floorplan, TopMetal2, spare and clock-room checks, the power runs and the power check on the sign-off's drop, the gate-level benches, equivalence with the patched RTL and the checks of the hand-off views.
``rel14-check-density`` failed as listed (lane 3 start time 0.729, lane 1 address 0.712).
The machine's memory in use peaked at 44,515 MB.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (eco3-7; signoff-eco3-1 and -2)
     - Release 1.4 (rel14-2; signoff-16)
   * - cells synthesized, spares
     - 105,770 (1.0's synthesis), 2,774 spares of 1.2, 13 used
     - 106,702 at sign-off's count (106,720 in synthesis), 2,622 spares
   * - worst setup at slow, all modes
     - +0.133 ns
     - +0.267 ns
   * - worst hold at fast
     - +0.025 ns
     - +0.029 ns
   * - clock insertion and skew at slow
     - 2.754 ns and 0.402 ns (shift), read on nominal parasitics
     - 2.252 ns and 0.284 ns, every mode, read on the slow corner's
   * - RAM clock pins ahead of their capture flops, slow and fast
     - 0.058 to 0.530 ns, 0.026 to 0.255 ns (nominal)
     - 0.333 to 0.541 ns, 0.063 to 0.219 ns
   * - clock pin slew at typical, port registers
     - 142 ps, 0.142 ns
     - 92.3 ps, 0.110 ns
   * - hold cells
     - 1.38%
     - 1.41%
   * - static drop, busiest grid segment at 1.25 times
     - 0.526% (VSS), 52%
     - 0.531% (VSS), 57% (VDD)
   * - power, full-rate workload, typical
     - 138.3 mW
     - 138.7 mW
   * - wire
     - 14.00 m
     - 13.53 m
   * - scan chains, scan-enable tree at slow
     - 2,121 to 2,130 flops; 11.021 ns (nominal)
     - 2,126 to 2,127 flops; 8.800 ns
   * - spare clusters, reach, clusters with a free-running leaf with room
     - 146, 236.94 um, 115 of 146
     - 138, 235.38 um, 138 of 138
   * - cell density at placement, worst region
     - 0.722
     - 0.729

Not run: the layouts of 1.0 to 1.3 were not rebuilt from this checkout (``SIGNOFF_REBUILT`` was empty), and no sign-off of 1.3's layout read its clocks on each corner's parasitics.
