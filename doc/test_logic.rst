Test logic
==========

The test logic of ``tabouret_bcr`` contains an IEEE 1149.1 TAP controller (``bcr_tap``), a March C- BIST controller (``bcr_bist_ctrl``) with one sequencer for each RAM depth, and a BIST collar (``bcr_bist_collar``) inside every RAM wrapper.
The TAP runs on ``tck`` and everything else on ``clk_core``.
The BIST start level crosses into the core domain through a two-flop synchronizer (``bcr_sync``), and done crosses back into ``tck`` the same way, through a synchronizer inside the TAP controller.
The fail flags are not synchronized.
They are stable while done is high, and the TAP captures them only then.

TAP controller
--------------

The state machine, the instruction register, BYPASS and IDCODE follow IEEE 1149.1.
There is no boundary-scan register, so the codes of EXTEST, SAMPLE and PRELOAD select BYPASS, the manufacturer field of IDCODE (bits 11:1) is 0x000, and ``tdo`` has no enable.
The controller enters Test-Logic-Reset when ``trst_n`` is low or after five rising edges of ``tck`` with ``tms`` high.
In Test-Logic-Reset the instruction is IDCODE, ``test_mode`` is low, and the BIST start bit is cleared on the falling edge of ``tck`` in that state, or at once while ``trst_n`` is low.
The version field of IDCODE (bits 31:28) is 1 in releases 1.0 to 1.2 and 2 from release 1.3, so the test program can tell 1.3 from the earlier releases before it picks a scan definition (Scan chains).
Releases 1.4 and 1.5 keep version 2, although their chains differ from each other's and from those of 1.3.

The instruction register is 4 bits long and captures ``0101``.
A new instruction takes effect on the falling edge of ``tck`` in Update-IR.
All data registers shift from ``tdi`` towards ``tdo``, least significant bit first.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
     - Capture-DR loads
     - Update-DR
   * - ``0001``
     - IDCODE (after reset)
     - identification
     - 32
     - ``0x20BC2001`` (``0x10BC2001`` in 1.0 to 1.2)
     - no effect
   * - ``0010``
     - SCAN_MODE
     - bypass
     - 1
     - 0
     - no effect
   * - ``0011``
     - BIST_CTRL
     - BIST start
     - 1
     - the current start bit
     - sets the start bit (``bist_run``)
   * - ``0100``
     - BIST_STATUS
     - BIST status
     - 19
     - done and fail flags
     - no effect
   * - ``1111`` and every other code
     - BYPASS
     - bypass
     - 1
     - 0
     - no effect

``test_mode`` is high while SCAN_MODE is the current instruction.
It comes from a flop in the TAP, so it does not glitch when the instruction changes.
It selects the test clock at the clock muxes and bypasses the reset synchronizers.
The 49 flops of the TAP controller, the two of the done synchronizer among them, are plain flops on ``tck`` and, with the unused spare flops of release 1.2 and later, the only flops outside the scan chains.
This keeps ``test_mode`` steady while the chains shift, and every chain shifts on ``clk_core`` alone with ``tck`` stopped.

``tdo`` is launched by a flop on the falling edge of ``tck``.
It is a plain output with no tri-state control, and it is driven low outside Shift-IR and Shift-DR.

.. list-table:: BIST_STATUS register
   :header-rows: 1

   * - Bit
     - Content
   * - 0
     - done
   * - 18:1
     - ``fail[17:0]``, one bit a RAM, 1 for a failing RAM
   * - all
     - 0 while done is low

Scan chains
-----------

Every functional flop outside the TAP controller is a scan flop (sg13g2_sdfrbpq) on one of 16 chains, 33,949 flops in all in release 1.0, 33,989 in releases 1.1 and 1.2, 33,990 in release 1.3, 34,030 in release 1.4 and 33,998 in release 1.5.
The spare flops of releases 1.2, 1.4 and 1.5 are scan flops too, and they stay off the chains, except the one that release 1.3 uses.
Releases 1.4 and 1.5 are laid out afresh, so their chains are stitched anew, 2,126 or 2,127 flops each in 1.4 and 2,124 or 2,125 in 1.5.
The chains are stitched after placement, so their order and lengths are those of the routed layout.
The scan definition (DEF ``SCANCHAINS``) is generated from the routed layout by the flow's scan definition script (``make scan-def``), and the copy committed beside this document is its output for the current layout.
Each release has its own committed scan definition, and the test program loads the one of the chip's release.

.. list-table:: Scan definition by release
   :header-rows: 1

   * - Release
     - IDCODE
     - Scan definition
     - Chains
   * - 1.0
     - ``0x10BC2001``
     - ``scan_chains.def``
     - 16, of 2,121 to 2,122 flops
   * - 1.1
     - ``0x10BC2001``
     - ``scan_chains_1.1.def``
     - 16, of 2,121 to 2,130 flops
   * - 1.2
     - ``0x10BC2001``
     - ``scan_chains_1.2.def``
     - those of 1.1
   * - 1.3
     - ``0x20BC2001``
     - ``scan_chains_1.3.def``
     - those of 1.2, with one flop added to one chain
   * - 1.4
     - ``0x20BC2001``
     - ``scan_chains_1.4.def``
     - 16, of 2,126 to 2,127 flops, stitched anew
   * - 1.5
     - ``0x20BC2001``
     - ``scan_chains_1.5.def``
     - 16, of 2,124 to 2,125 flops, stitched anew

An IDCODE of ``0x20BC2001`` leaves releases 1.3, 1.4 and 1.5, whose chains differ while their IDCODE and ``ID`` (0x03) are the same, so the test program must be told which of the three the chip carries, from the chip's own records.
``0x10BC2001`` leaves releases 1.0 to 1.2, which the test program tells apart from the chip's own records, or from the version in ``ID`` where the tester reaches the register port (0x01 for 1.0, 0x02 for 1.1 and 1.2).
Releases 1.1 and 1.2 share their chains, so version 0x02 is enough to pick a definition.
The chain table below is taken from the scan definition of release 1.0, and from the 1.1 layout's own scan definition for release 1.1.

Every chain shifts on ``clk_core``, the fabric registers through the fabric clock mux while SCAN_MODE is held.
A lockup latch (sg13g2_dllrq_1) is inserted wherever a chain passes between the core and the fabric domain.
The latches add no bit, so a chain is exactly as long as its flop count.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Edge
     - Flops (1.0)
     - Flops (1.1)
     - Lockup latches
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - north
     - 2,122
     - 2,125
     - none
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - north
     - 2,122
     - 2,129
     - none
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - north
     - 2,122
     - 2,122
     - ``scan_lockup_0``, ``scan_lockup_1``
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - north
     - 2,121
     - 2,126
     - none
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - north
     - 2,122
     - 2,125
     - none
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - north
     - 2,122
     - 2,122
     - none
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - north
     - 2,122
     - 2,122
     - none
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - north
     - 2,121
     - 2,121
     - none
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - south
     - 2,122
     - 2,122
     - none
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - south
     - 2,122
     - 2,130
     - none
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - south
     - 2,122
     - 2,126
     - none
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - south
     - 2,122
     - 2,128
     - none
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - south
     - 2,122
     - 2,126
     - none
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - south
     - 2,122
     - 2,122
     - ``scan_lockup_2``, ``scan_lockup_3``
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - south
     - 2,122
     - 2,122
     - ``scan_lockup_4``, ``scan_lockup_5``
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - south
     - 2,121
     - 2,121
     - none

Each latch pair takes its chain into the fabric domain and back out of it.

In release 1.1 the chains gain 40 flops, the trigger-only bits of the predicates (ten a lane).
Each stands beside a flop of the clock leaf nearest its predicate's enable flop and is stitched into the chain just ahead of that flop, so eight chains grow by 3 to 8 flops, and the longest chain (2,130) is 1.0042 times the shortest (2,121), as the scan check measured on the 1.1 layout (ECO run eco1-7).

In release 1.3 the flop of ``STATUS`` bit 5 is a spare flop of release 1.2 that becomes a register.
It is stitched into its chain just ahead of a flop of its own clock leaf, so one chain is one flop longer than in 1.2, and no other flop moves.
The scan check knows the flop by name, and holds the longest chain within 1.02 times the shortest.

Scan test
---------

A scan test has three parts.
The TAP loads SCAN_MODE and is left in Run-Test/Idle, the tester then alternates shift and capture on ``clk_core`` at 25 MHz, and at the end the TAP leaves SCAN_MODE and the block is reset.
Capture is timed at the tester period only (Physical design, Clocking), so the patterns are stuck-at patterns with one capture pulse.
The RAMs are not on the chains, and their read data is unknown to a pattern.

Entering SCAN_MODE
~~~~~~~~~~~~~~~~~~

``test_mode`` switches the fabric clock mux between ``hclk`` and ``clk_core``.
Both clocks must therefore be stopped low before the IR scan and stay low until the TAP is back in Run-Test/Idle, so that no short pulse reaches the fabric registers.
``trst_n``, ``rst_core_n`` and ``hresetn`` are high, and ``scan_en`` is low.

The sequence below starts in Test-Logic-Reset, which ``trst_n`` low for at least 100 ns or five ``tck`` edges with ``tms`` high will reach.
``tms`` and ``tdi`` are applied on the falling edge of ``tck`` and sampled on the rising edge.
``tdi`` carries the SCAN_MODE code ``0010`` least significant bit first.

.. list-table:: SCAN_MODE entry from Test-Logic-Reset
   :header-rows: 1

   * - ``tck`` rising edge
     - ``tms``
     - ``tdi``
     - State after the edge
   * - 1
     - 0
     - 0
     - Run-Test/Idle
   * - 2
     - 1
     - 0
     - Select-DR-Scan
   * - 3
     - 1
     - 0
     - Select-IR-Scan
   * - 4
     - 0
     - 0
     - Capture-IR
   * - 5
     - 0
     - 0
     - Shift-IR
   * - 6
     - 0
     - 0
     - Shift-IR, bit 0 in
   * - 7
     - 0
     - 1
     - Shift-IR, bit 1 in
   * - 8
     - 0
     - 0
     - Shift-IR, bit 2 in
   * - 9
     - 1
     - 0
     - Exit1-IR, bit 3 in
   * - 10
     - 1
     - 0
     - Update-IR
   * - 11
     - 0
     - 0
     - Run-Test/Idle

``tdo`` shows the captured ``0101`` as 1, 0, 1, 0 after the falling edges that follow edges 5 to 8.
SCAN_MODE becomes the instruction, and ``test_mode`` rises, on the falling edge of ``tck`` after edge 10.
From edge 11 on, the TAP must stay in Run-Test/Idle with ``trst_n`` high for the whole test, and ``tck`` is stopped low with ``tms`` low.
A low ``trst_n``, five ``tck`` edges with ``tms`` high or any new instruction ends SCAN_MODE.

Shift and capture
~~~~~~~~~~~~~~~~~

The tester changes ``scan_en`` only while ``clk_core`` and every other clock are stopped low, and leaves at least one tester period (40 ns) between a change of ``scan_en`` and the next clock edge.
``scan_en`` is held constant by case analysis in every timing mode (1 in ``shift``, 0 in the others), so its tree to the scan enable pins of the flops and the test enables of the clock gates is not timed by the mode constraints.
The stuck-at procedure therefore gives it a settling window without clock edges, and a check of its own (``make check-scan-enable``) measures the tree's longest delay against half that window (20 ns) and its worst slew against the Liberty limit of each pin.

On the route-13 layout the check (run on 2026-12-25) found 6,905 buffers and inverters in the tree and 34,289 loads: the SCE pins of 33,949 scan flops and of 340 clock gates.

.. list-table:: Scan enable tree
   :header-rows: 1

   * - Corner
     - Longest delay (ns)
     - Worst slew (ns)
   * - slow
     - 10.919
     - 1.741
   * - typical
     - 7.568
     - 1.663
   * - fast
     - 5.538
     - 1.613
   * - limit
     - 20
     - 2.507 at the worst pin

.. list-table:: Clocks, resets and scan enable in each phase
   :header-rows: 1

   * - Phase
     - ``clk_core``
     - ``hclk``
     - ``tck``
     - ``rst_core_n``
     - ``hresetn``
     - ``trst_n``
     - ``scan_en``
   * - SCAN_MODE entry
     - low
     - low
     - 20 MHz, as above
     - high
     - high
     - high
     - low
   * - ``scan_en`` change
     - stopped low, 40 ns or more to the next edge
     - low
     - low
     - high
     - high
     - high
     - changes
   * - shift
     - 25 MHz, one pulse a bit
     - low
     - low
     - high
     - high
     - high
     - high
   * - capture
     - one pulse
     - low
     - low
     - high
     - high
     - high
     - low
   * - SCAN_MODE exit
     - low
     - low
     - 20 MHz
     - high
     - high
     - high, or a low pulse
     - low

In SCAN_MODE the reset synchronizers are bypassed, so ``rst_core_n`` and ``hresetn`` reach the asynchronous clears of their domains directly.
They are held high in shift, and a capture with one of them low clears its domain.

A shift cycle takes 40 ns, with ``clk_core`` rising at 0 ns and falling at 20 ns.
The port budgets give the tester a quarter of the period at each scan port, 10 ns, counted from the mean clock arrival at the registers (Physical design, Port budgets).
That arrival follows the ``clk_core`` pin by 1.21 to 2.58 ns over the corners (Integration notes, Clock insertion), which sets the windows below.
A chain of 2,122 flops loads in 2,122 cycles (84.9 us), and the longest chain of release 1.1 (2,130 flops) in 85.2 us, and each load unloads the previous pattern's capture.

.. list-table:: Tester timing in a shift cycle
   :header-rows: 1

   * - Event
     - Time after the ``clk_core`` rising edge at the pin (ns)
   * - ``scan_in`` changes
     - 3 to 10
   * - ``clk_core`` falls
     - 20
   * - ``scan_out`` is strobed
     - 33 to 40
   * - next rising edge
     - 40

For capture the tester stops ``clk_core`` low after the last shift edge, lowers ``scan_en`` and waits 40 ns.
It applies the functional inputs, strobes the outputs and gives one ``clk_core`` pulse.
It then stops the clock again, raises ``scan_en`` and waits 40 ns before the first shift edge of the next pattern.

Leaving SCAN_MODE
~~~~~~~~~~~~~~~~~

With ``clk_core`` and ``hclk`` stopped low and ``scan_en`` low, the TAP leaves SCAN_MODE in one of two ways.
An IR scan of BYPASS ends it on the falling edge of ``tck`` in Update-IR and leaves the TAP in Run-Test/Idle.
The IR scan is the entry sequence from edge 2 on, with ``tdi`` 1 on edges 6 to 9 for the code ``1111``.
A low ``trst_n`` for at least 100 ns ends it at once and leaves the TAP in Test-Logic-Reset with IDCODE.
The clocks may start again once ``test_mode`` is low.

The registers then hold the last pattern, and the reset synchronizers hold whatever was shifted into them.
``rst_core_n`` and ``hresetn`` must both be applied for at least 200 ns with ``clk_core`` and ``hclk`` running before the block is used (Interface, Resets).

BIST sequence
-------------

A run starts when the BIST start bit is set.
The start level is synchronized into ``clk_core`` (two cycles), and the controller starts on the first core edge that samples it high.
Both sequencers start together, and each one walks its own depth N with the March C- elements below.
Each access takes one cycle.
The read and the write of a read-write element are made to the same address in consecutive cycles, so a RAM never sees a read and a write of one address in the same cycle.

.. list-table:: March C- elements
   :header-rows: 1

   * - Element
     - Order
     - Accesses
     - Cycles
   * - 0
     - up
     - write 0
     - N
   * - 1
     - up
     - read 0, write 1
     - 2N
   * - 2
     - up
     - read 1, write 0
     - 2N
   * - 3
     - down
     - read 0, write 1
     - 2N
   * - 4
     - down
     - read 1, write 0
     - 2N
   * - 5
     - up
     - read 0
     - N

A march therefore takes 10N cycles, which is 2,560 for the 256-deep table RAMs and 5,120 for the 512-deep record RAMs.
The table below counts core edges from the edge that raises ``hold``.
Signals at the controller outputs change at the edge given.
The collars register every broadcast signal, so each change reaches the RAM pins one cycle later.

.. list-table:: Run timing at the controller outputs
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - ``hold`` rises.
       ``hold_start`` and ``bist_clear`` are high for this cycle.
   * - 1
     - ``bist_en_t`` and ``bist_en_r`` rise
   * - 3
     - first access of both groups (write 0 to address 0)
   * - 2,562
     - last access of the table group
   * - 2,564
     - ``bist_en_t`` falls
   * - 5,122
     - last access of the record group
   * - 5,124
     - ``bist_en_r`` falls
   * - 5,127
     - ``hold`` falls and ``done`` rises

``hold`` is high for 10N + 7 core cycles of the deeper group, 5,127 cycles or 39.4 us at 130 MHz.
The two cycles before the first access and after the last, and the three cycles between the fall of ``bist_en_r`` and the fall of ``hold``, keep every functional and BIST access off the RAM edge before, at and after each BIST_EN change, as the RAM datasheet requires.
While ``hold`` is high the wrappers hold functional MEN low, whatever their ``wr_en`` and ``rd_en`` inputs.

The collar compares each read one cycle after its data is captured.
A read launched by the controller at edge k is registered by the collar at k + 1, sampled by the RAM at k + 2 and captured beside the RAM at k + 3, and the fail flag is set at k + 4.
The last read of the record group therefore settles its fail flag at edge 5,126, before ``done`` rises.
``bist_clear`` clears every fail flag at edge 2, before the first read can reach a comparator.

``done`` stays high until the start bit is cleared.
The controller then returns to idle and ``done`` falls.
The fail flags keep their values until the next run clears them.

If the start bit is cleared during a run, which includes a TAP reset, the sequencers stop at the edge that samples the low level.
``bist_en_t`` and ``bist_en_r`` fall one cycle later and ``hold`` falls four cycles after that edge.
``done`` stays low, and the fail flags are not valid.

Running the self-test
---------------------

The self-test runs at speed, with ``clk_core`` at 130 MHz, ``rst_core_n`` and ``trst_n`` high and the TAP out of SCAN_MODE.
``hclk`` may run.
The TAP sequences below start in Run-Test/Idle and end there, with ``tms`` and ``tdi`` applied on the falling edge of ``tck``.

.. list-table:: Self-test through the TAP
   :header-rows: 1

   * - Step
     - TAP sequence
     - Result
   * - 1
     - IR scan of BIST_CTRL (``0011``, ``tdi`` 1, 1, 0, 0)
     - BIST_CTRL is the instruction
   * - 2
     - DR scan of 1 bit with ``tdi`` 1
     - the start bit is set on the falling edge in Update-DR, and the run starts
   * - 3
     - wait in Run-Test/Idle
     - ``done`` rises 5,130 core cycles after the start bit is set
   * - 4
     - IR scan of BIST_STATUS (``0100``, ``tdi`` 0, 0, 1, 0), then a DR scan of 19 bits
     - ``tdo`` gives ``done`` first, then ``fail[0]`` to ``fail[17]``
   * - 5
     - DR scans of BIST_STATUS until ``done`` reads 1
     - the fail flags are valid with ``done``
   * - 6
     - IR scan of BIST_CTRL, then a DR scan of 1 bit with ``tdi`` 0
     - the controller returns to idle and ``done`` falls

An IR scan is edges 2 to 11 of the SCAN_MODE entry sequence with the code in place of ``0010``.
A DR scan of n bits takes ``tms`` 1, 0, 0 (Select-DR-Scan, Capture-DR, Shift-DR), then n edges in Shift-DR with ``tms`` 1 on the last, and ``tms`` 1, 0 (Update-DR, Run-Test/Idle).

The start bit reaches the controller through two synchronizer flops, and ``hold`` rises on the third core edge after the start bit is set.
``done`` rises 5,127 core edges later, at the end of the record group's march (BIST sequence), so the run takes 5,130 core cycles from the start bit to ``done``, 39.46 us at 130 MHz.
``done`` then crosses into ``tck`` through two more flops, and BIST_STATUS shows it from the first Capture-DR after the second rising ``tck`` edge that follows.
At 20 MHz a wait of 792 ``tck`` cycles in Run-Test/Idle after step 2 is therefore enough for one read in step 4.
The gate-level testbench sees ``done`` within 5,127 to 5,527 core cycles of the start.

BIST_STATUS reads all 0 while ``done`` is low, so the fail flags must be read before step 6.
They keep their values until the next run clears them.
Clearing the start bit during a run, by BIST_CTRL or a TAP reset, aborts it, and ``done`` then stays low.
While a run is under way the lanes are held and their outputs are low (Interface, Self-test).

Fail flags
----------

Every RAM has its own fail flag.
A read that returns a word other than the one the march expects sets it, and it stays set for the rest of the run.
A 1 therefore marks a failing RAM.
The table gives the RAM instance behind each flag.

.. list-table:: Fail flags
   :header-rows: 1

   * - ``fail`` bit
     - BIST_STATUS bit
     - RAM instance
     - Type
     - Contents
   * - 0
     - 1
     - ``u_lane0.u_table.u_table_addr.u_ram``
     - 256x32
     - lane 0 outstanding table, address
   * - 1
     - 2
     - ``u_lane0.u_table.u_table_attr.u_ram``
     - 256x32
     - lane 0 outstanding table, attributes
   * - 2
     - 3
     - ``u_lane0.u_table.u_table_time.u_ram``
     - 256x32
     - lane 0 outstanding table, start time
   * - 3
     - 4
     - ``u_lane1.u_table.u_table_addr.u_ram``
     - 256x32
     - lane 1 outstanding table, address
   * - 4
     - 5
     - ``u_lane1.u_table.u_table_attr.u_ram``
     - 256x32
     - lane 1 outstanding table, attributes
   * - 5
     - 6
     - ``u_lane1.u_table.u_table_time.u_ram``
     - 256x32
     - lane 1 outstanding table, start time
   * - 6
     - 7
     - ``u_lane2.u_table.u_table_addr.u_ram``
     - 256x32
     - lane 2 outstanding table, address
   * - 7
     - 8
     - ``u_lane2.u_table.u_table_attr.u_ram``
     - 256x32
     - lane 2 outstanding table, attributes
   * - 8
     - 9
     - ``u_lane2.u_table.u_table_time.u_ram``
     - 256x32
     - lane 2 outstanding table, start time
   * - 9
     - 10
     - ``u_lane3.u_table.u_table_addr.u_ram``
     - 256x32
     - lane 3 outstanding table, address
   * - 10
     - 11
     - ``u_lane3.u_table.u_table_attr.u_ram``
     - 256x32
     - lane 3 outstanding table, attributes
   * - 11
     - 12
     - ``u_lane3.u_table.u_table_time.u_ram``
     - 256x32
     - lane 3 outstanding table, start time
   * - 12
     - 13
     - ``u_record_buffer.u_slice0.u_ram``
     - 512x32
     - record buffer slice 0, entry bits 31 to 0
   * - 13
     - 14
     - ``u_record_buffer.u_slice1.u_ram``
     - 512x32
     - record buffer slice 1, entry bits 63 to 32
   * - 14
     - 15
     - ``u_record_buffer.u_slice2.u_ram``
     - 512x32
     - record buffer slice 2, entry bits 95 to 64
   * - 15
     - 16
     - ``u_record_buffer.u_slice3.u_ram``
     - 512x32
     - record buffer slice 3, entry bits 127 to 96
   * - 16
     - 17
     - ``u_record_buffer.u_slice4.u_ram``
     - 512x32
     - record buffer slice 4, entry bits 159 to 128
   * - 17
     - 18
     - ``u_record_buffer.u_slice5.u_ram``
     - 512x32
     - record buffer slice 5, entry bits 191 to 160

RAM wrappers
------------

``bcr_table_ram`` and ``bcr_record_ram`` write through port A and read through port B.
The RAM samples ``wr_en``, ``wr_addr``, ``wr_data``, ``rd_en`` and ``rd_addr`` at the clock edge.
Read data is captured in 32 flops beside the RAM pins at the next edge, so ``rd_data`` is valid from the second edge after the request and holds until the edge after the next read.
The capture flops load every cycle, and ``rd_data`` is unknown until the first read after power-up.
A written word can be read from the next cycle.
The user must not read and write one address in the same cycle.
