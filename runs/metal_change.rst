Metal-only change of release 1.3
================================

Release 1.3 adds ``STATUS`` bit 5 (buffer was full), reads version 0x03 in ``ID`` and IDCODE 0x20BC2001, and is made on release 1.2's final layout with its spare cells alone.
``eco/metal_plan.py`` plans the pin changes on 1.2's final netlist and DEF, and ``eco/metal.tcl`` makes them on a copy of 1.2's final database, routes the touched nets again and writes the layout.
The change as made is in Physical design, Release 1.3 as made.

Plan
----

Every net that the change reads is found by its function: the plan evaluates each net's cone over the registers named in the RTL (``reg_rd``, ``reg_wr``, ``reg_addr``, the record buffer's ``level`` and the TAP's ``state`` and ``instruction``) and keeps the nets whose truth table equals the decode wanted, with their buffered and inverted copies.
Of the copies it takes one driven by a buffer or an inverter, then a strong driver, then the nearest, since the logic net itself often feeds the STATUS read, which has the least slack of the register block.
Spare gates come from the nearest cluster that still holds a cell of each kind, the flop from a cluster whose nearest free-running ``clk_core`` leaf has room in 1.2's clock-room table.
The reset of the flop is that of its chain neighbour, and the plan fails unless it traces back through buffers to the net that resets ``u_core_regs``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - eco3-1
     - first plan, 11 spares in four clusters; nets with no load taken out, their ties included
     - stopped: a tie of a used cluster is do-not-touch, and the router refused to disconnect it (ODB-0370)
   * - eco3-2
     - ties disconnected with the mark lifted
     - setup -2.279 ns at slow: the read-data cluster was placed by the middle of its inputs, 540 um from the read pipeline, and a ``sg13g2_nor2b_1`` drove the old read data there and back
   * - eco3-3
     - the read-data cluster at the read pipeline, the decodes taken from their nearest copy, spare ``sg13g2_buf_8`` cells on the clear and on the new flop's output (13 spares)
     - stopped: 1.2's clock-room table was being written by another check when the plan read it
   * - eco3-4
     - eco3-3 again
     - setup -0.077 ns: the nearest copy of the STATUS read was driven by a ``sg13g2_buf_1``, and the new load slowed bit 4's read
   * - eco3-5
     - copies with a strong driver taken first
     - setup and hold as in 1.2, but the frozen comparison counted one cell removed: a tie whose every load was used lost its net, and a cell with no connection reads as removed
   * - eco3-6
     - a tie keeps its net when its loads are all taken
     - sign-off signoff-eco3-1: every check passed but the record (no row for 1.3 in ``runs/signoff.csv`` yet); setup 0.095 ns at slow, 0.080 ns less than 1.2, because the new load on the STATUS decode's ``sg13g2_nand4_1`` doubled its slew and took 0.75 ns from the STATUS reads
   * - eco3-7
     - copies behind a buffer or an inverter taken before the logic net itself, so the clear's decode reads the inverter copy of the STATUS decode
     - kept

Every layout run took about eight minutes on 8 threads, most of it in detailed routing and extraction, after the two-minute plan and the clock-room check of 1.2 that the plan reads.

Sign-off and checks
-------------------

The whole sign-off of layout eco3-6 (signoff-eco3-1, ``signoff run signoff/tabouret_bcr_eco3.toml -j 7`` in the work tree) took 83 minutes and passed 31 checks with the lock compared.
It failed only its record, since ``runs/signoff.csv`` held no row for 1.3 before a run with ``--record``.
The frozen table keeps ports, pins, pin order, outline, placement, ``base_layers``, clock tree, netlist and logic from 1.2's final layout.
Its ``except`` list names the thirteen used spares one by one, so that every other spare stays held, and the five registers whose inputs the edit rewires, each under its register name (logic) and its cell name (netlist).
With the spares alone excepted, logic failed on those five registers, and names that match no change fail the table too, so the list holds exactly the cells that change.
The two cells freed from IDCODE bits 28 and 29 match no change, since only their outputs are opened.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 1168 s
           note: clock_tree: frozen.except allows 1 changes
           note: netlist: frozen.except allows 18 changes
           note: logic: frozen.except allows 6 changes
   PASS  goals        8 of 8 items passed, 0 s

Layout eco3-7 changes only where the clear reads the STATUS decode.
Its sign-off ``--only slack,frozen,goals`` (signoff-eco3-2) passed slack and the frozen table, and failed the goal on rerouted nets: the router moved 113 neighbours where eco3-6 had moved 66, 154 nets in all against the 150 set from eco3-6.
The goal is 160 from commit 49f42be.
The STATUS reads are back within 0.05 ns of 1.2 (bit 4 at 0.837 ns against 0.840 ns, bits 16 and 17 at 1.570 and 1.581 ns), and the new and rewired paths keep at least 1.276 ns of setup at slow (``ID`` bit 8) and 0.148 ns of hold at fast (the new flop's D).
The worst setup path is now a lane 2 register read launched from a flop of the new flop's leaf:

.. code-block:: text

   slack max setup  0.132687  u_lane2.u_regs.reg_rdata[15]$_DFF_PN0_/D  u_lane2.u_regs.address_q[15]$_DFFE_PN0P_/Q
   ^ clkbuf_leaf_931_clk_core/X (sg13g2_buf_4)   0.2914 ns   slew 0.1703 ns   (1.2: that endpoint 0.2156 ns)

The project's own steps of 1.3 ran in the work tree on layout eco3-7: ``eco3-check-clocks``, ``-hold``, ``-scan``, ``-scan-enable``, ``-floorplan``, ``-topmetal2``, ``-spares``, ``-clock-room``, ``-power-runs``, ``-layers``, ``make eco3-gate`` (with the status run), ``make eco3-equiv`` and ``make eco3-scan-def`` passed.
``eco3-check-power`` passed on the drop of signoff-eco3-1, and ``eco3-check-views`` failed there on the two slow-corner timing rows, which it compares with the sign-off's timing of eco3-6 (0.1327 ns against 0.0954 ns); both read the sign-off's results, and the release run runs them after its own sign-off.
``eco3-check-density`` fails as 1.2's does, since no cell moved, and is listed as open.

The equivalence tool found no partner for the new register, which the layout keeps in the spare flop under its spare name, and ended with no answer after 1,108 s.
The netlist copy that the tool reads now gives the flop its register's name, from the plan, and the proof then passed in 284 s; a map that named the wrong register did not pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-eco2-1, eco2-8)
     - Release 1.3 (eco3-7; signoff-eco3-2 for timing)
   * - cells added, removed, moved, resized
     - 2,774 added (the spares)
     - 0, 0, 0, 0; 13 spares used, 2 cells freed
   * - nets rerouted
     - 1,317
     - 154 (41 touched)
   * - worst setup at slow, all modes
     - +0.176 ns
     - +0.133 ns
   * - worst hold at fast
     - +0.025 ns
     - +0.025 ns
   * - new and rewired paths, setup at slow and hold at fast
     - none
     - +1.276 ns and +0.148 ns at the least
   * - clock insertion and skew, shift and func at slow
     - 2.746 ns, 0.395 ns; 2.621 ns, 0.270 ns
     - 2.754 ns, 0.402 ns; 2.658 ns, 0.306 ns
   * - clock pin slew at typical, all sinks; leaf 931
     - 142 ps; 57.7 ps (fanout 7, 41.4 fF)
     - 142 ps; 113.1 ps (fanout 8, 92.3 fF), 105.5 ps foretold
   * - hold cells
     - 1.38%
     - 1.38%
   * - static drop, VSS
     - 0.526%
     - 0.526% (signoff-eco3-1)
   * - leakage, typical
     - 0.045 mW
     - 0.045 mW (signoff-eco3-1)
   * - scan chains
     - 2,121 to 2,130 flops, ratio 1.0042
     - 2,121 to 2,130, chain 12 one flop longer, ratio 1.0042
   * - mask layers changed
     - base layers and metals (spare cells placed)
     - Metal2 to Metal5, Via1 to Via4

Release runs signoff-13 and signoff-14
--------------------------------------

signoff-13, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 5c26835 beside the locked limits with ``HOME`` set to an empty folder, was stopped after 13 minutes, while it built 1.0, when signoff-eco3-2 showed the goal on rerouted nets too low for eco3-7; it is not counted.

signoff-14 ran the same command on a clean checkout of commit 49f42be.
It rebuilt 1.0, 1.1 and 1.2, and their final DEF, GDS and netlist equal the digests of ``signoff/release_digests.tsv`` (steps ``rebuilt-1.0`` to ``rebuilt-1.2``, 3 files equal each).
It made the 1.3 layout from 1.2's, with the same plan as the work tree, and its final DEF equals that of eco3-7 byte for byte.
Its sign-off of 1.3 began 45 minutes into the run, at 8 jobs, with one of the project's steps beside it, and passed 15 checks (rebuilt, lock, design, size, bench, structure, antenna, coverage, equiv, placement, rtl, frozen, gatesim, power and crossings) before the machine's memory ran out after 36 minutes:

.. code-block:: text

   Out of memory: Killed process 1535 (python3) total-vm:24542928kB, anon-rss:19479892kB
   signoff: step eco3-sign-off exited with 137 after 36 min
   peak memory in use 48327 MB

The own steps of 1.3 that it ran passed: ``eco3-check-power-runs``, ``-clocks``, ``-scan-enable``, ``-hold``, ``-scan``, ``-floorplan``, ``-topmetal2``, ``-spares``, ``-clock-room`` and ``-layers``, ``eco3-gate`` with the status run, and ``eco3-equiv``; ``eco3-check-density`` failed as listed.
``eco3-check-power`` read no drop from the killed sign-off and failed (``VSS.current.csv is missing``).
``eco3-check-views`` ran after the rerun below had begun in the same checkout and had written part of its timing: every timing row that it found agreed within 1 ps (func and bist at slow 0.1327 ns, as in signoff-eco3-2), and it failed on the two bist rows whose timing was not yet written.
The run ended after 5,403 s with exit 2, naming ``eco3-sign-off``, ``eco3-check-power`` and ``eco3-check-views`` as failed and ``eco3-check-density`` as open; the machine's memory in use peaked at 48,327 MB.
The sign-offs of 1.0 to 1.2 ran at 6 jobs in signoff-12 beside the same kind of steps, with a peak of 43,783 MB, so the commit after this run runs every sign-off at 6 jobs.
A run of the same sign-off alone at 6 jobs was started on signoff-14's checkout (signoff-15) and was stopped after 51 minutes, unfinished, when the session's work was handed over. By then 19 checks had passed (rebuilt, lock, design, size, bench, structure, antenna, coverage, equiv, crossings, placement, frozen, rtl, power, LVS, gatesim, DRC, grid and macros) and none had failed; parasitics, slack, clocks, drop, routing, mutants and the rest had not ended.
