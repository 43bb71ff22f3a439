Release 1.5: the merge's rank after a long gap
==============================================

Release 1.5 mends a fault of the merge that release 1.4 brought in.
It is laid out afresh from its patched RTL by the flow of release 1.0 inside the outline frozen with the RTL, now with a repair stage of its own in the flow's ECO slot on the routed database, and the spare cells of release 1.2 are added to its final layout by 1.2's own scripts (``eco/release_1.5.mk``).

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

Sign-off
--------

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

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (rel14-2; signoff-16)
     - Release 1.5 (rel15-3; signoff-17)
   * - cells synthesized, spares
     - 106,720 (106,702 at sign-off's count), 2,622 spares
     - 106,128 (106,110), 2,679 spares
   * - worst setup at slow, all modes
     - +0.267 ns
     - +0.103 ns
   * - worst hold at fast
     - +0.029 ns
     - +0.039 ns
   * - clock insertion and skew at slow
     - 2.252 ns and 0.284 ns
     - 3.968 ns and 0.677 ns (missed)
   * - clock pin slew at typical, port registers
     - 92.3 ps, 0.110 ns
     - 959 ps (missed), 0.127 ns
   * - RAM clock pins ahead of their capture flops, slow and fast
     - 0.333 to 0.541 ns, 0.063 to 0.219 ns
     - 0.310 to 0.530 ns, 0.103 to 0.213 ns
   * - hold cells
     - 1.41%
     - 1.31%
   * - static drop, busiest grid segment at 1.25 times
     - 0.531% (VSS), 57% (VDD)
     - 0.535% (VSS), 76% (VSS, missed)
   * - power, full-rate workload, typical
     - 138.7 mW
     - 138.3 mW
   * - wire
     - 13.53 m
     - 13.99 m
   * - scan chains, scan-enable tree at slow
     - 2,126 to 2,127 flops; 8.800 ns
     - 2,124 to 2,125 flops; 13.218 ns
   * - spare clusters, reach
     - 138, 235.38 um
     - 141, 238.40 um; three flops over 90 um from their cluster (missed)
   * - cell density at placement, worst region
     - 0.729
     - 0.726

The test command, ``.ci/run`` on a clean clone of commit 83fab8c with an empty ``HOME``, passed every step in 34 minutes (ci-rel15-1), with ``rel15-check-spares`` reported as open.

Not run: a release run on the commit that holds the repair stage outside the locked flow, a fix of the clock routes, and a study of the power segment.
The layouts of 1.0 to 1.4 were not rebuilt from this checkout (``SIGNOFF_REBUILT`` was empty).
