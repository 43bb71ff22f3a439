Release 1.5: the merge's rank after a long gap
==============================================

Release 1.5 mends a fault of the merge that release 1.4 brought in.
It is laid out afresh from its patched RTL by the flow of release 1.0 inside the outline frozen with the RTL, now with clock steps of its own in the route stage and a repair stage of its own in the flow's ECO slot on the routed database, and the spare cells of release 1.2 are added to its final layout by 1.2's own scripts (``eco/release_1.5.mk``).

Fault
-----

Release 1.4 ranked the merge's candidates by how far their times lay after the point 2^31 ticks before the last record taken.
That point moves only when a record is taken, and source rule 3 bounds how far apart the lanes are, not how long ago a record was stored.
A search that matches rarely can store nothing for 2^31 ticks (32,768 records of delta 0xFFFF), and two candidates a few ticks apart on either side of the last record's time plus 2^31 were then ranked the wrong way round.
With lanes 0 and 1 matching every cycle record and nothing stored since the enable, lane 0's record of 0x80000001 left the east edge ahead of lane 1's of 0x7FFFFFFF.
Release 1.3, which compared by sign alone, wrote the same input in order.

In 1.5 the reference of the rank is the time of the candidate of the lowest lane that holds one.
Each candidate's side of the reference is read from the six pairwise sign compares that the merge already makes, so the written-time register of 1.4, its clear and its four compares are gone.
The rank is still total for any times, so the circle cases of 1.4 still drain, and it is the sign order whenever the candidates lie within 2^31 ticks after one of them, which holds for candidates within 2^30 ticks of each other, however long ago the last record was written.

Tests
-----

``test=gap`` (``eco/tb_1.5.patch``) runs lanes 0 and 1 at one record a cycle, carried half way round the time circle by time-only records of up to 0xFFFF ticks, with source rules 2 and 3 kept and checked.
It stores the pair of the fault right after the enable, and then eight pairs 1 to 6 ticks apart around W + 2^31 after a stored record of time W (0x59, 0x48A and 0xBF5 among the W, both lane orders, one pair across 0xFFFFFFFF), each checked in time order by the bench's model.
On the RTL of 1.4 it fails at the first pair (``gap: record 1: got lane 0 time 80000001, expected lane 1 time 7fffffff``), and with ``+max_errors=100`` every one of the nine pairs leaves out of order.
It passes on 1.5 and on the RTL of 1.3.
Sign-off runs it with ``merge``, ``disable`` and ``circle`` as one entry, 8.9 s of the 40 s allowed.
The bench's model already orders by the sign of the time difference, and the Python model has no lane pipeline, so neither changed.

``make rel15-check-rank`` proves the rank for every state of the merge in one step (``tests/formal/merge_rank_check.sv``): the order of the candidates is antisymmetric and transitive, and it is the sign order, ties to the lower lane, when the candidates lie within 2^30 ticks of each other or within 2^31 ticks after one of them.
``make check-cases-rank`` runs the same proof on the merge of 1.4, where it finds a counterexample, and on a copy of 1.5's merge without the rank, where transitivity fails.
The bench's gap run uses lanes 0 and 1 only, so its reference is always lane 0's candidate; the proof covers every lane.

Layout
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - rel15-1
     - the flow of 1.0 on the patched RTL of 1.5 in the outline of 1.4
     - stopped in the clock tree stage to take a comment change of the RTL patch; synthesis gave the same netlist, so the floorplan and placement stood
   * - rel15-2
     - the same, through routing, with the spares of 1.2
     - routed with no router marker, setup +0.168 ns and hold +0.037 ns on the flow's extraction; a work-tree sign-off of slack and electrical checks (signoff-rel15-1) found a reset release into lane 0's table 0.033 ns short of recovery and one net 0.12 ns over the libraries' slew at slow, on 12% more wire capacitance than the flow's; not kept
   * - rel15-3
     - the repair stage on the routed database (``ECO=1``), then the spares of 1.2
     - kept: 4 buffers to the strongest size and 4 cells resized, 147 um2; setup +0.086 ns and no slew miss on the slow extraction, +0.289 ns and hold +0.040 ns on the flow's; signoff-rel15-2 passed slack (+0.103 ns) and electrical; 141 clusters of spares
   * - rel15-4
     - the repair stage moved from ``flow/eco.tcl``, which is locked with the flow of 1.0, to ``eco/repair_1.5.tcl``, and the locked file put back
     - the same final DEF as rel15-3 byte for byte

The reset path of rel15-2 runs through about 47 buffers from the core's reset synchronizer to lane 0's table, and the net over the slew limit leaves a buffer south of the RAM row and is routed some 3.5 mm round it to a buffer north of it.
Both are met on the flow's own extraction, because the route stage times every scene on it, while sign-off's slow corner puts 12% more capacitance on the wires.
The repair stage (``eco/repair_1.5.tcl``, run in the flow's ECO slot) reads the routed extraction scaled as sign-off scales it at slow, gives the driving buffer of each net over 2.4 ns the strongest size, resizes cells on paths under 0.05 ns of setup and routes the resized pins again.
It only resizes: on a trial that let the repairs insert buffers, the changed nets lost their extracted wires, and their estimates read the reset tree 1.7 ns worse.

.. code-block:: text

   eco: before, on the slow extraction, setup -0.050 ns, 4 slew misses
   eco: load_slew57732 sg13g2_buf_4 to sg13g2_buf_16
   eco: load_slew57832 sg13g2_buf_8 to sg13g2_buf_16
   eco: load_slew58000 sg13g2_buf_4 to sg13g2_buf_16
   eco: rebuffer10857 sg13g2_buf_2 to sg13g2_buf_16
   eco: after, on the slow extraction, setup 0.086 ns, 0 slew misses
   eco: 147 um2 added
   eco: after, on the extraction, setup 0.289 ns, hold 0.040 ns

Synthesis gives 106,128 cells, 34,047 of them registers, 592 fewer cells than 1.4.
The layout run took about 22 minutes on 8 threads, and the repair stage about 5 more.

Clock tree
----------

The first layout of 1.5 (rel15-3, signed off as signoff-17 below) missed the project's clock check, insertion 3.968 ns and skew 0.677 ns at slow against 3.0 and 0.6, and sign-off's clock pin slew at typical, 959 ps against 150.
The route stage's first global route was repeated on the tree stage's database outside the flow, each in 18 to 40 seconds, and it gave the same latest arrival, 3.621 ns at slow, as the flow (rel15-exp-2).

* The clock nets that cross a RAM row have only the row's two 20 um gaps and its ends.
  In both gaps of the south row the global route put 40 to 55 signal nets and no clock net, while the gap in line with the ``clk_core`` pin carried the root and five more clock nets in 1.4.
  The bound that the route stage gives every clock net did not change that: 24 of the 7,880 bounded nets missed their bound, the root net among them (3,708 um for 1,492 allowed).
* Bounds on fewer nets gave the root the gap only by chance: bounded alone it took it (0.143 pF, latest arrival 2.932 ns), and so with the 98 crossing clock nets bounded (2.958 ns); but once a few registers were moved as below, it went to the far gap, bounded alone or with 8, 22 or 50 crossing nets, and tighter bounds changed no route.
  Without the root's double-spacing rule the root took the far gap (3.156 ns); leaf clusters held to 200 um in the tree builder gave 3.347 ns.
* The tree builder balances on straight wires and puts its buffers where its sinks are.
  A match FIFO slot of lane 0, whose registers lie on both sides of the north row, had its tree cross the row at three levels (gate north, level 2 south, level 3 north, leaf south), and a leaf of the core tree had six flops north of the south row and one south of it.

The route stage of 1.5 now runs two steps of its own before its first global route (``eco/route_clocks_1.5.tcl``, sourced by the tool hook when ``ROUTE_CLOCKS_SCRIPT`` names it):

* The root buffer of ``clk_core`` moves to the first free place in the rows just north of the south RAM row, with its input in line with the pin, so that the root net runs straight up through the gap.
  In three trials of the first global route the root net then read 0.100 pF each time, against 0.42 pF.
* A load that stands across a RAM row from the buffer that drives it, a register's or clock gate's clock pin or a tree buffer's input, moves to the nearest net of its own tree and depth whose driver stands on its side and has room under the fanout limit of 8 (100 um for a register, 400 um for a buffer).
  Where every such net near a register is full, a chain of register moves between the nets of its tree and depth on its side, each within 200 um, makes room; and where its side has no room at all at its depth, the register takes a net one level up within 200 um, a leaf buffer's delay early, rather than a wire round the row.
  The tree keeps its depth otherwise, and the step prints every move.

.. list-table::
   :header-rows: 1

   * - Run
     - Steps
     - Result
   * - rel15-exp-3
     - bounds on the crossing clock nets only, registers moved to a leaf on their side
     - setup -1.061 ns after the global route repairs (register reads of lane 2 whose nets went round the south row); the stage stopped
   * - rel15-exp-3
     - root buffer over the pin, registers moved to a leaf on their side (commit 3fe63b0)
     - routed; setup +0.042 ns and hold +0.065 ns extracted; ``make check-clocks-func`` on its DEF: insertion 2.798 ns, but skew 0.797 ns and one RAM clock pin 0.617 ns ahead at slow
   * - rel15-exp-4
     - on that layout: laypnr's ``repair_clock_tree``; every buffer of lane 0's FIFO trees at the strongest size; the earliest subtrees' top buffers stepped down in size in the repair stage
     - no cell changed; 2.940 to 2.865 ns, since the delay is in the wires; skew 0.532 ns but setup -0.362 ns at 3,028 endpoints; none kept
   * - rel15-5
     - root buffer over the pin, loads of every tree level moved to a net of their tree and depth (commit 7c0b7bc)
     - setup +0.360 ns and hold +0.063 ns extracted, latest arrival 2.499 ns; ``make rel15-check-clocks``: insertion 2.527 ns and skew 0.598 ns at slow, pass in every mode; but two flops of one match FIFO slot stayed across the north row, at 180 ps of clock slew at typical and the latest arrival
   * - rel15-6
     - as rel15-5, with chains of register moves and moves one level up
     - setup +0.355 ns and hold +0.058 ns extracted, latest arrival 2.428 ns, no register clock pin over 150 ps at typical on the flow's extraction; ``make rel15-check-clocks``: insertion 2.438 ns and skew 0.508 ns at slow, pass in every mode; kept

The first global route of rel15-6 reads the latest register 2.584 ns at slow and the spread of register arrivals 0.657 ns, against 3.621 and 1.071 ns before the steps (rel15-exp-2).

The repair stage met one more miss on rel15-5: a signal net from below the south row to above it, which the gap had no room for, was routed 3,679 um round the row's east end and kept 2.51 ns of slew at slow behind an ``sg13g2_buf_16``.
The stage now gives such a net a buffer halfway along its routed wire (``eco/detour_points.py`` walks the DEF's wire from the driver to the furthest load), which left no slew miss on rel15-5; rel15-6 has no such net.

First release run (signoff-17)
------------------------------

The release run signoff-17, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 9bc7e16 beside the locked limits with ``HOME`` set to an empty folder, took 139 minutes with 40,914 MB in use at the peak.
It rebuilt the layout in about 28 minutes, and its final DEF equals that of rel15-3 byte for byte.
The sign-off (107 minutes at 6 jobs) gave SIGNOFF FAIL with 29 of 31 checks passed.

.. code-block:: text

   FAIL  lock         0 of 1 items passed, 1 s
           fail files: 1 of 75 locked files are missing or changed: flow/eco.tcl
   FAIL  clocks       34 of 38 items passed, 5601 s
           fail slew/func/typ_1p20V_25C: 959.29 ps (at most 150), u_lane3.u_table.u_table_attr.rd_data[27]$_DFF_PN0_/CLK; 15 of 34051 pins over
   PASS  slack        78 of 78 items passed, 3546 s
           pass recovery/func/slow_1p08V_125C 0.10339 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/Q to u_lane0.u_table.u_table_time.rd_data[1]$_DFF_PN0_/RESET_B
   PASS  frozen       8 of 8 items passed, 978 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: setup_slack_ns=0.103388 hold_slack_ns=0.038979 clock_latency_ns=3.4207 clock_skew_ns=0.6985 clock_slew_ps=959.288 port_skew_ns=0.1297 power_mw=138.33 wire_length_um=1.3992e+07 ...

The lock check failed because commit 9bc7e16 held 1.5's repair stage in ``flow/eco.tcl``, one of the flow's scripts locked with release 1.0.
The stage now stands in ``eco/repair_1.5.tcl``, which the flow runs through ``ECO_SCRIPT``, and the locked file is as locked; the layout is the same byte for byte (rel15-4), but no release run has been made on it.

The clocks check failed on the clock pin slew of 15 flops at typical, the leaf of lane 3's attribute read capture flops.
The project's clock check fails on the same tree: insertion 3.968 ns and skew 0.677 ns at slow in every mode, against 3.0 and 0.6.
The tree stage estimated 2.18 ns, and the first global route of the clock nets already read 3.62 ns (2.61 ns in 1.4).
That route took the root net from the ``clk_core`` pin, which stands in line with the gap of the south RAM row, round the west end of the row to the root buffer north of it, 3,639 um against 1,180 um in 1.4, and a leaf net whose buffer stands north of the row and whose flops stand south of it runs 3,433 um.
The route stage gives each clock net a greatest length of 1.5 times its span plus 50 um, which this global route did not keep, and no check of the flow stops on a clock net over its length or on the insertion.
A count on the final DEFs finds 14 clock nets of 1.5 routed over 1.5 times their pins' half perimeter plus 300 um, against 3 in 1.4, and each of the 14 has pins on both sides of a RAM row: the root and four nets across the south row (lanes 2 and 3), and nine, most of them leaves of gated clocks, across the north row (lanes 0 and 1).
The tree stage thus grouped sinks on both sides of a RAM row under one buffer more often in 1.5, and their routes go round the rows.
Why the root net did not take the gap in line with its pin was not found.
A trial that gave the tree builder ``-obstruction_aware`` through a copy of the tool hooks outside the repository (rel15-exp-1) built the same tree, with the same estimate of 2.18 ns and 3.62 ns after the first global route, and was stopped there; the option is no fix.

The project's steps beside and after the sign-off passed but four.
``rel15-check-clocks`` failed as above, ``rel15-check-spares`` on three spare flops 93.2, 94.6 and 197.9 um from their cluster's place against 90, where the spare plan found less room than planned in five clusters, and ``rel15-check-power`` on one ``VSS`` Metal1 segment beside the south RAM row at 76% of its DC limit at 1.25 times, against 70%.
``rel15-check-density`` failed as listed, and ``rel15-check-views`` did not run, since the hand-off stopped on the spare check that writes the spare map.
The hand-off now writes the map and goes on when ``signoff/pending`` lists ``rel15-check-spares``, and the views were read back in the work tree on rel15-4 against signoff-17's timing (views-rel15-1: every check passed; SDC and SPEF within 2.5 ps of the sign-off slack, timing models within +1.4 and -8.2 ps of the flat block).
The clock, spare and power misses stand in ``signoff/pending``, and so does density.

Release run (signoff-18)
------------------------

The release run signoff-18, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit f9590e2 beside the locked limits with ``HOME`` set to an empty folder, took 121 minutes with 38,327 MB in use at the peak.
It rebuilt the layout in about 27 minutes, and its route and final DEFs equal those of rel15-6 byte for byte.
The sign-off (92 minutes at 6 jobs) gave SIGNOFF PASS with 31 checks.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 1 s
   PASS  frozen       8 of 8 items passed, 926 s
   PASS  slack        78 of 78 items passed, 3120 s
           pass setup/func/slow_1p08V_125C 0.086493 ns (at least 0), u_lane2.u_regs.address_q[15]$_DFFE_PN0P_/Q to u_lane2.u_regs.reg_rdata[13]$_DFF_PN0_/D
   PASS  clocks       38 of 38 items passed, 5021 s
           pass slew/func/typ_1p20V_25C: 104 ps (at most 150), 0 of 34051 pins over
   PASS  goals        8 of 8 items passed, 0 s
           cells_added 2717 (at most 2774), nets_rerouted 1175 (at most 1500)
   SIGNOFF PASS tabouret_bcr_rel15: 31 passed; not applicable: levels, faults, record
   figures: setup_slack_ns=0.086493 hold_slack_ns=0.038997 power_mw=137.61 wire_length_um=1.3734e+07 ...

Every project step of 1.5 beside and after the sign-off passed but ``rel15-check-density``, which is listed: ``rel15-check-clocks`` (insertion 2.438 ns and skew 0.508 ns at slow in every mode), ``rel15-check-spares``, ``rel15-check-power`` (busiest segment 56% of its DC limit at 1.25 times), ``rel15-check-clock-room``, the scan, hold, floorplan, scan-enable and TopMetal2 checks, the rank proof, the gate-level benches, equivalence with 1.5's patched RTL and the read-back of the hand-off views.
The clock and spare rows of ``signoff/pending`` were taken out before the run, since rel15-6 passed both in the work tree, and the power row after it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (rel14-2; signoff-16)
     - Release 1.5, first layout (rel15-3; signoff-17)
     - Release 1.5 (rel15-6; signoff-18)
   * - cells synthesized, spares
     - 106,720 (106,702 at sign-off's count), 2,622 spares
     - 106,128 (106,110), 2,679 spares
     - 106,128 (106,110), 2,717 spares
   * - worst setup at slow, all modes
     - +0.267 ns
     - +0.103 ns
     - +0.086 ns
   * - worst hold at fast
     - +0.029 ns
     - +0.039 ns
     - +0.039 ns
   * - clock insertion and skew at slow
     - 2.252 ns and 0.284 ns
     - 3.968 ns and 0.677 ns (missed)
     - 2.438 ns and 0.508 ns
   * - clock pin slew at typical, port registers
     - 92.3 ps, 0.110 ns
     - 959 ps (missed), 0.127 ns
     - 104 ps, 0.147 ns
   * - RAM clock pins ahead of their capture flops, slow and fast
     - 0.333 to 0.541 ns, 0.063 to 0.219 ns
     - 0.310 to 0.530 ns, 0.103 to 0.213 ns
     - 0.262 to 0.536 ns, 0.087 to 0.203 ns
   * - hold cells
     - 1.41%
     - 1.31%
     - 1.24%
   * - static drop, busiest grid segment at 1.25 times
     - 0.531% (VSS), 57% (VDD)
     - 0.535% (VSS), 76% (VSS, missed)
     - 0.535% (VSS), 56% (VSS)
   * - power, full-rate workload, typical
     - 138.7 mW
     - 138.3 mW
     - 137.6 mW
   * - wire
     - 13.53 m
     - 13.99 m
     - 13.73 m
   * - scan chains, scan-enable tree at slow
     - 2,126 to 2,127 flops; 8.800 ns
     - 2,124 to 2,125 flops; 13.218 ns
     - 2,124 to 2,125 flops; 11.029 ns
   * - spare clusters, reach
     - 138, 235.38 um
     - 141, 238.40 um; three flops over 90 um from their cluster (missed)
     - 143, 238.38 um
   * - cell density at placement, worst region
     - 0.729
     - 0.726
     - 0.728

The test command, ``.ci/run`` on a clean clone of commit 078e9b6 with an empty ``HOME``, passed every step in 26 minutes (ci-rel15-2), with the flow of rel15-6 built again through its repair stage and spares; on commit 83fab8c, before the clock steps, it had passed in 34 minutes (ci-rel15-1).

Not run: a study of why the global router gives the gaps to signal nets ahead of bounded clock nets, and a floorplan with wider gaps in the RAM rows.
The layouts of 1.0 to 1.4 were not rebuilt from this checkout (``SIGNOFF_REBUILT`` was empty).
