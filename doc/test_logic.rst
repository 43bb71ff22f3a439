Test logic
==========

The test logic of ``tabouret_bcr`` contains an IEEE 1149.1 TAP controller
(``bcr_tap``), a March C- BIST controller (``bcr_bist_ctrl``) with one
sequencer for each RAM depth, and a BIST collar (``bcr_bist_collar``) inside
every RAM wrapper. The TAP runs on ``tck`` and everything else on
``clk_core``. The BIST start level crosses into the core domain through a
two-flop synchronizer (``bcr_sync``), and done crosses back into ``tck`` the
same way, through a synchronizer inside the TAP controller. The fail flags are not synchronized. They are stable while done is
high, and the TAP captures them only then.

TAP controller
--------------

The controller implements the 16-state machine of IEEE 1149.1. It enters
Test-Logic-Reset when ``trst_n`` is low or after five rising edges of ``tck``
with ``tms`` high. In Test-Logic-Reset the instruction is IDCODE, the BIST
start bit is cleared and ``test_mode`` is low.

The instruction register is 4 bits long and captures ``0101``. A new
instruction takes effect on the falling edge of ``tck`` in Update-IR. All
data registers shift from ``tdi`` towards ``tdo``, least significant bit
first.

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
     - ``0x10BC2001``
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

``test_mode`` is high while SCAN_MODE is the current instruction. It comes
from a flop in the TAP, so it does not glitch when the instruction changes.
It selects the test clock at the clock muxes and bypasses the reset
synchronizers. The TAP flops, the done synchronizer among them, are the only
flops outside the scan chains, which keeps ``test_mode`` steady while the
chains shift and lets every chain shift on ``clk_core`` alone.

``tdo`` is launched by a flop on the falling edge of ``tck``. It is a plain
output with no tri-state control, and it is driven low outside Shift-IR and
Shift-DR.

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

BIST sequence
-------------

A run starts when the BIST start bit is set. The start level is
synchronized into ``clk_core`` (two cycles), and the controller starts on the
first core edge that samples it high. Both sequencers start together, and
each one walks its own depth N with the March C- elements below. Each access
takes one cycle. The read and the write of a read-write element are made to
the same address in consecutive cycles, so a RAM never sees a read and a
write of one address in the same cycle.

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

A march therefore takes 10N cycles, which is 2,560 for the 256-deep table
RAMs and 5,120 for the 512-deep record RAMs. The table below counts core
edges from the edge that raises ``hold``. Signals at the controller outputs
change at the edge given. The collars register every broadcast signal, so
each change reaches the RAM pins one cycle later.

.. list-table:: Run timing at the controller outputs
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - ``hold`` rises. ``hold_start`` and ``bist_clear`` are high for this
       cycle.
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

``hold`` is high for 10N + 7 core cycles of the deeper group, 5,127 cycles
or 39.4 us at 130 MHz. The two cycles before the first access and after the
last, and the three cycles between the fall of ``bist_en_r`` and the fall of
``hold``, keep every functional and BIST access off the RAM edge before, at
and after each BIST_EN change, as the RAM datasheet requires. While ``hold``
is high the wrappers hold functional MEN low, whatever their ``wr_en`` and
``rd_en`` inputs.

The collar compares each read one cycle after its data is captured. A read
launched by the controller at edge k is registered by the collar at k + 1,
sampled by the RAM at k + 2 and captured beside the RAM at k + 3, and the
fail flag is set at k + 4. The last read of the record group therefore
settles its fail flag at edge 5,126, before ``done`` rises. ``bist_clear``
clears every fail flag at edge 2, before the first read can reach a
comparator.

``done`` stays high until the start bit is cleared. The controller then
returns to idle and ``done`` falls. The fail flags keep their values until
the next run clears them.

If the start bit is cleared during a run, which includes a TAP reset, the
sequencers stop at the edge that samples the low level. ``bist_en_t`` and
``bist_en_r`` fall one cycle later and ``hold`` falls four cycles after that
edge. ``done`` stays low, and the fail flags are not valid.

Fail flags
----------

.. list-table:: Fail flags
   :header-rows: 1

   * - ``fail`` bit
     - BIST_STATUS bit
     - RAM
   * - 3L
     - 3L + 1
     - lane L outstanding table, address (L = 0 to 3)
   * - 3L + 1
     - 3L + 2
     - lane L outstanding table, attributes
   * - 3L + 2
     - 3L + 3
     - lane L outstanding table, start time
   * - 12 + B
     - 13 + B
     - record buffer RAM B, entry bits 32B + 31 to 32B (B = 0 to 5)

RAM wrappers
------------

``bcr_table_ram`` and ``bcr_record_ram`` write through port A and read
through port B. The RAM samples ``wr_en``, ``wr_addr``, ``wr_data``,
``rd_en`` and ``rd_addr`` at the clock edge. Read data is captured in 32
flops beside the RAM pins at the next edge, so ``rd_data`` is valid from the
second edge after the request and holds until the edge after the next read.
The capture flops load every cycle, and ``rd_data`` is unknown until the
first read after power-up. A written word can be read from the next cycle.
The user must not read and write one address in the same cycle.
