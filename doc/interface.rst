Interface
=========

This page specifies what is seen at the ports and registers of ``tabouret_bcr``.
It is complete enough to verify the block from.
The parameter ``NPRED`` is the number of predicates per lane (4 to 12).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 
     - south
     - core clock, 7.692 ns
   * - ``rst_core_n``
     - in
     - async
     - south
     - core reset, active low
   * - ``tr_data[511:0]``
     - in
     - ``clk_core``
     - west
     - transition records, lane k in bits 128k+127 to 128k
   * - ``tr_valid[3:0]``
     - in
     - ``clk_core``
     - west
     - record valid, one bit a lane
   * - ``tr_ready[3:0]``
     - out
     - ``clk_core``
     - west
     - lane accepts a record, a register output
   * - ``trig_flag[4*NPRED-1:0]``
     - out
     - ``clk_core``
     - west
     - trigger flags, lane k predicate p in bit k*NPRED+p
   * - ``rec_data[63:0]``
     - out
     - ``clk_core``
     - east
     - record beat
   * - ``rec_valid``
     - out
     - ``clk_core``
     - east
     - record beat valid
   * - ``rec_last``
     - out
     - ``clk_core``
     - east
     - third and last beat of a record
   * - ``rec_ready``
     - in
     - ``clk_core``
     - east
     - the sink takes the beat
   * - ``hclk``
     - in
     - 
     - south
     - fabric clock, 20 ns
   * - ``hresetn``
     - in
     - async
     - south
     - fabric reset, active low
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - south
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - ``hclk``
     - south
     - AHB-Lite slave outputs
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - ``tck``
     - south
     - IEEE 1149.1 test access port
   * - ``tdo``
     - out
     - ``tck`` falling
     - south
     - test data out, 0 when not shifting (no tri-state)
   * - ``scan_en``
     - in
     - ``clk_core``
     - south
     - scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk_core``
     - north (7:0), south (15:8)
     - scan chains

The three clocks are asynchronous to each other.
Every output is driven by a register.
Inputs are registered at the pins, except ``rec_ready``, which loads the output register in the cycle it arrives, and ``hsel``, ``htrans`` and ``hready``, which set the next ``hreadyout``.

Transition records
------------------

A lane takes one record in each cycle in which ``tr_valid`` and ``tr_ready`` are both high at the rising edge of ``clk_core`` (the transfer edge).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``delta``, ticks since the lane's previous record
   * - 47:16
     - ``address`` lines
   * - 111:48
     - ``data`` lines
   * - 119:112
     - ``tag`` lines
   * - 127:120
     - ``strobe`` lines

The lane's time is the sum of the deltas of its records, 32 bits, wrapping.
It is 0 after reset and after the lane enables are written from all zero (see ``CTRL``).
A record's time includes its own delta.

The lane configuration names three strobe lines: the bus clock, the address qualifier and the data qualifier.
A record is a bus-clock edge when its bus-clock line is 1 and the same line of the lane's previous record was 0.
With ``LANE_CFG.both_edges`` set, every change of the bus-clock line is an edge, which serves double-data-rate buses and a front end that toggles the line once per bus clock.
With rising edges alone, at most every other record is an edge.
The previous strobe state is 0 after reset and after the lane enables are written from all zero.
At a bus-clock edge the record's address and data qualifiers are sampled.
An address qualifier opens an address tenure, a data qualifier is a data beat, and a record may carry either, both or neither.
A record that is not a bus-clock edge only moves time.

The attributes of a tenure are the 16 bits ``{strobe, tag}`` of its address record.
Its expected beat count is 1 plus the 4-bit field ``attributes[len_pos+3:len_pos]``, so a tenure has 1 to 16 beats.

Split-transaction bus
~~~~~~~~~~~~~~~~~~~~~

The tag lines give the tag of every address and beat.
An address on tag T opens tenure T, with the record's address, attributes and time.
A beat on T completes one bus cycle of tenure T, and the last expected beat closes T.
A record with both qualifiers opens T and gives T's first beat (a single-beat tenure then opens and closes in that record).
Back-to-back beats on one tag, and a beat in the record after its address, run at full rate.

Protocol errors are counted and never stall the lane:

* a beat on a tag that is not open is dropped and counted in ``ERR_BEAT``;
* an address on an open tag is counted in ``ERR_ADDR``, and the new tenure replaces the open one, whose remaining beats are lost.

In-order bus
~~~~~~~~~~~~

Tenures are served in the order their addresses came.
Each tenure gets the next sequence number (8 bits, wrapping, from 0 after the clear), and at most 16 tenures are open.
A beat belongs to the oldest open tenure, and the tenure closes at its last expected beat.
A record with both qualifiers gives a beat of the oldest tenure opened by an earlier record and opens a new tenure.

* A beat with no open tenure is dropped and counted in ``ERR_BEAT``.
* An address while 16 tenures are open is dropped and counted in ``ERR_ADDR``.

Cycle records
-------------

Each data beat that belongs to an open tenure completes one bus cycle and makes a 192-bit cycle record.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:0
     - ``time``
     - time of the record that carried the beat
   * - 47:32
     - ``latency``
     - ``time`` minus the tenure's start time, 0xFFFF when larger
   * - 79:48
     - ``address``
     - the tenure's address
   * - 143:80
     - ``data``
     - data lines of the beat's record
   * - 159:144
     - ``attributes``
     - the tenure's attributes
   * - 167:160
     - ``tag``
     - the tag (split bus) or the sequence number (in-order bus)
   * - 175:168
     - ``beat``
     - beat index within the tenure, from 0
   * - 177:176
     - ``lane``
     - lane number
   * - 189:178
     - ``match``
     - bit p set when predicate p matched, bits NPRED and up 0
   * - 191:190
     - 
     - 0

Predicates
----------

Predicate p of a lane matches a cycle record when it is enabled and
``((address ^ ADDR_VALUE) & ADDR_MASK) == 0``,
``((data ^ DATA_VALUE) & DATA_MASK) == 0`` and
``((attributes ^ ATTR.value) & ATTR.mask) == 0``.
A mask bit of 1 compares that bit.

For every cycle record of lane k that matches predicate p, ``trig_flag[k*NPRED+p]`` is high for one cycle.
The flag register is loaded at the 9th rising edge after the transfer edge of the record that carried the beat, counting that edge as 0 (the trigger latency, at most 11 by the specification).
Flags of consecutive cycle records are consecutive pulses.
``HITS`` of predicate p counts the same events.

A cycle record is stored when at least one enabled predicate whose trigger-only bit (``PRED_CTRL`` bit 1) is 0 matches it.
Stored cycle records go, in completion order, to the lane's match FIFO, and their ``match`` field has a bit set for every enabled predicate that matched, trigger-only predicates included.
Other cycle records are not kept.
``MATCHES`` counts the stored cycle records.

A trigger-only predicate serves the front end as a trigger on a frequent bus event, such as a polling loop or a status read, whose records would otherwise fill the record buffer.
Its matches raise its flag at the same latency as those of any other predicate and count in ``HITS``, but they cost nothing at the record output.
The trigger-only bit exists from ID version 0x02, and at version 0x01 every cycle record with a match was stored.
With every trigger-only bit 0 the block behaves at its ports and registers as at version 0x01, apart from ``ID``.

Merge and record output
-----------------------

Stored cycle records of all lanes are written to the 512-entry record buffer, at most one a cycle, in order of their ``time``.
Times are compared by the sign of their 32-bit difference.
Records of equal time are written in lane order, lane 0 first, and records of one lane keep their completion order.

A lane's watermark is the time of the last record of that lane that has passed the whole lane pipeline, with or without a bus cycle.
It counts while the lane is enabled and, once the lane is disabled, until the lane's pipeline and match FIFO hold no record.
The oldest match FIFO head, of lane j and time T, is written when every other lane i whose watermark counts has a watermark later than T, or equal to T with i greater than j.
A disabled lane's pipeline and match FIFO drain normally, and its records are written in time order with those of the other lanes.

The heads are ranked by how far their times lie after the point 2^31 ticks before the time of the head of the lowest-numbered lane that has one.
This rank is the sign comparison whenever the heads' times lie within 2^31 ticks after one of them, as they do when they lie within 2^30 ticks of each other, however long ago the last record was written.
When the heads' times span more than 2^31 ticks, which source rule 3 rules out, the sign comparison is no order, and the rank still writes one of them.

The record buffer drains on the east edge as three 64-bit beats a record: bits 63:0, then 127:64, then 191:128 with ``rec_last``.
A beat moves when ``rec_valid`` and ``rec_ready`` are both high at a rising edge.
Once ``rec_valid`` is high it stays high, and ``rec_data`` and ``rec_last`` hold, until the beat moves, except at ``rst_core_n`` and at the start of a self-test run.
With ``rec_ready`` held high the output moves one beat a cycle.
When the buffer is full, the merge waits, the match FIFOs fill and ``tr_ready`` falls.

Throughput and source rules
---------------------------

Each enabled lane accepts a record in every cycle while the record buffer has room and the stored records of all lanes total at most one a cycle, and completes a bus cycle in every record that is a bus-clock edge with a data beat.
The record output drains one record every three cycles, so stored cycle records of all lanes may total at most one every three cycles over the long run.
Records that match only trigger-only predicates are not stored and do not count against this rate (from ID version 0x02).
Bursts above that rate, up to one stored record a cycle, are absorbed by the 512-entry record buffer.
Above one a cycle, a lane's ``tr_ready`` falls once its match FIFO holds more than six records.
Full rate also needs the source to keep these rules:

1. Lanes are enabled together, and their times start together at 0.
2. When a record of time T is transferred on an enabled lane, every other enabled lane transfers a record with a time later than T, or at least T on a higher-numbered lane, at one of the next 4 rising edges of ``clk_core``.
   A lane whose bus is idle is sent records without a bus-clock edge to move its time.
3. The times of the enabled lanes stay within 2^30 ticks of each other.

``tr_ready`` of a lane is low while the lane is disabled, while its match FIFO has too little room for every record that may still be in flight to it, while the core is in reset, and while a memory self-test runs.
A source that breaks rule 2 or 3 can stall the lanes and, by rule 3, reorder records, but no stored record is lost, and every stored record is written at the latest once the lanes are disabled.

Registers
---------

The registers are in the core domain and are reached over the AHB-Lite slave.
Accesses must be 32-bit (``hsize`` = 2) and word-aligned.
Any other ``hsize`` gets an ERROR response and no access is made.
Addresses that are not listed read as 0 and ignore writes.
Register bits that are not listed read as 0 and must be written as 0, so software written for ID version 0x01 writes ``PRED_CTRL`` bit 1 as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 
     - 31:16 0x0BC2, 15:8 version 0x03 in releases 1.3 to 1.5 (0x01 in release 1.0, 0x02 in 1.1 and 1.2), 7:0 NPRED
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - 3:0 lane enables
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 
     - 0 drained, 1 enable rejected (write 1 to clear), 2 self-test running, 3 buffer empty, 4 buffer full, 5 buffer was full (write 1 to clear, from version 0x03), 25:16 buffer level (0 to 512)
   * - 0x000C
     - ``RECORDS``
     - RO, write clears
     - 0
     - records written into the record buffer, 32 bits wrapping
   * - 0x1000 (k+1) + 0x000
     - ``LANE_CFG``
     - RW
     - 0
     - 0 protocol (0 in-order, 1 split), 1 both_edges, 6:4 bus-clock strobe, 10:8 address-qualifier strobe, 14:12 data-qualifier strobe, 19:16 ``len_pos`` (0 to 12)
   * - 0x1000 (k+1) + 0x004
     - ``ERR_BEAT``
     - RO, write clears
     - 0
     - beats dropped (free tag, no open tenure)
   * - 0x1000 (k+1) + 0x008
     - ``ERR_ADDR``
     - RO, write clears
     - 0
     - addresses on an open tag, or with 16 in-order tenures open
   * - 0x1000 (k+1) + 0x00C
     - ``CYCLES``
     - RO, write clears
     - 0
     - cycle records made
   * - 0x1000 (k+1) + 0x010
     - ``MATCHES``
     - RO, write clears
     - 0
     - stored cycle records, those written to the match FIFO (at version 0x01 every cycle record with a match)
   * - 0x1000 (k+1) + 0x014
     - ``TIME``
     - RO
     - 0
     - the lane's time at its L1 stage
   * - 0x1000 (k+1) + 0x018
     - ``OPEN``
     - RO
     - 0
     - open tenures, 0 to 256
   * - 0x1000 (k+1) + 0x100 + 0x40 p + 0x00
     - ``ADDR_VALUE``
     - RW
     - 0
     - predicate p address value
   * - ... + 0x04
     - ``ADDR_MASK``
     - RW
     - 0
     - address mask
   * - ... + 0x08, 0x0C
     - ``DATA_VALUE_LO``, ``_HI``
     - RW
     - 0
     - data value, bits 31:0 and 63:32
   * - ... + 0x10, 0x14
     - ``DATA_MASK_LO``, ``_HI``
     - RW
     - 0
     - data mask
   * - ... + 0x18
     - ``ATTR``
     - RW
     - 0
     - 15:0 attribute value, 31:16 attribute mask
   * - ... + 0x1C
     - ``PRED_CTRL``
     - RW
     - 0
     - 0 enable, 1 trigger only (from version 0x02)
   * - ... + 0x20
     - ``HITS``
     - RO, write clears
     - 0
     - matches of predicate p, saturating at 0xFFFF_FFFF

Lane k (0 to 3) has its registers at 0x1000 (k+1), and predicate p (below NPRED) at 0x100 + 0x40 p within them.
Counters count in the core domain and are read as one 32-bit value.
Counting a record's transfer edge as edge 0, ``ERR_BEAT``, ``ERR_ADDR`` and ``CYCLES`` count at edge 6, ``MATCHES`` and ``HITS`` at edge 7, ``TIME`` takes the record's time at edge 1, and ``OPEN`` changes at edge 2 on the in-order bus and at edge 5 on the split bus.

Lane enables
~~~~~~~~~~~~

A write to ``CTRL`` may always clear enable bits.
It may set enable bits only when all lanes are disabled, ``STATUS.drained`` is 1 and no self-test runs.
Such a write also clears every lane's time, previous strobe state, sequence numbers, open tenures and watermark in the same cycle.
A write sets an enable bit when it writes 1 where the bit is 0.
A write that sets a bit at any other time is ignored whole, and sets ``STATUS.enable rejected``.
A disabled lane takes no records, and what is already in its pipeline and match FIFO drains normally.
``STATUS.drained`` is 1 when every lane pipeline, match FIFO and the merge are empty, and does not depend on the record buffer.

Buffer was full
~~~~~~~~~~~~~~~

``STATUS.buffer full`` shows the record buffer as it is now, and ``STATUS.buffer was full`` (bit 5, from ID version 0x03) keeps the fact that it has been full.
Bit 5 is set at the edge that ends every core cycle in which bit 4 reads 1, so a read in the first full cycle can still show it clear.
It stays set until a ``STATUS`` write with bit 5 set clears it, and a clear in a cycle in which the buffer is full leaves it set.
Software thus learns that the record output held back the merge at some time since the last clear, which bit 4 shows only while it lasts.
The bit is 0 after ``rst_core_n`` and keeps its value through ``hresetn`` or ``trst_n`` alone.
A self-test run keeps it too, and cannot set it, because the run holds the record buffer in synchronous clear.
At versions 0x01 and 0x02 bit 5 reads 0.

Predicate updates
~~~~~~~~~~~~~~~~~

A predicate is disabled before its value and mask are rewritten.
A cycle record compared during a rewrite of the value or mask can see a mix of old and new fields.
The trigger-only bit of an enabled predicate is changed by one ``PRED_CTRL`` write that keeps bit 0 set, so that no match is lost while it changes.
Both bits are loaded at one edge, and every cycle record sees either the old pair of bits or the new pair.
A cycle record compared between two such writes to different predicates sees the new bits of the first and the old bits of the second.
Storing is therefore handed from one predicate to another by clearing the trigger-only bit of the new one before setting that of the old one.

AHB-Lite timing
~~~~~~~~~~~~~~~

A transfer starts at an address phase with ``hsel``, ``htrans[1]`` and ``hready`` high.
IDLE and BUSY transfers get a zero-wait OKAY.
Each access is carried to the core domain and back, and ``hreadyout`` stays low until it completes, 6 to 8 ``hclk`` cycles for one access and up to 9 for accesses back to back, counted from the edge that samples the address phase to the edge at which ``hreadyout`` is sampled high.
An access rejected for its ``hsize`` gets one OKAY wait cycle and then the ERROR response.
An ERROR response takes two cycles, with ``hresp`` high in both and ``hreadyout`` low in the first.
Accesses complete in order, one at a time.
Read data is the register's value in the core cycle in which the access is made.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a table read and write of one index in one cycle
     - never made; the lane takes the entry from its bypass registers, invisible at the ports
   * - match FIFO heads of two lanes with one time
     - the lower lane's record is written first
   * - a counter write and an increment in one cycle
     - the write wins and the count is 0
   * - ``STATUS`` W1C and a new rejection in one cycle
     - the flag stays set
   * - ``STATUS`` W1C of bit 5 in a cycle in which the buffer is full
     - the bit stays set
   * - an AHB access while the core is in reset
     - ERROR response, no access made
   * - a self-test start while records flow
     - records in flight are lost and lane enables are cleared (see Self-test)
   * - ``CTRL`` write setting enables while records drain
     - ignored, ``STATUS.enable rejected`` set

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_core_n``
     - 200 ns, with ``clk_core`` and ``hclk`` running
     - clears the lanes, merge, record buffer pointers, self-test and every core register. ``tr_ready``, ``rec_valid`` and ``trig_flag`` are low from the assertion until 2 cycles after the release. An AHB access in flight or started meanwhile gets an ERROR response, except an access made before the assertion whose ``hreadyout`` rises at the first or second rising ``hclk`` edge after it, which can end OKAY. The fabric side and the TAP keep running.
   * - ``hresetn``
     - 200 ns, with ``clk_core`` and ``hclk`` running
     - clears the AHB slave and the fabric side of the register crossing. ``hreadyout`` is 1, ``hresp`` 0 and ``hrdata`` 0. A write in flight lands whole in the core or not at all. Lanes, merge and output keep running.
   * - ``trst_n``
     - 100 ns
     - puts the TAP in Test-Logic-Reset with IDCODE, clears ``test_mode`` and the self-test run bit, which ends a self-test run as below

Assertion of each reset is asynchronous, and release of ``rst_core_n`` and ``hresetn`` is synchronized to their clocks.
The first access after a reset ends is served normally: a record in the first cycle in which ``tr_ready`` is high, and an AHB transfer in the first cycle after ``hresetn`` and ``rst_core_n`` have ended, at least 2 cycles of each clock after the release.

Self-test
---------

The March C- self-test runs on all 18 RAMs at core speed and is controlled only through the TAP (``BIST_CTRL``, ``BIST_STATUS``).
When a run starts, the lane enables are cleared and the lane pipelines, open tenures, match FIFOs, merge and record buffer are held in synchronous clear, with the rest of the configuration kept.
Records in flight are lost.
From the cycle after the run starts until it ends, ``tr_ready``, ``rec_valid`` and ``trig_flag`` are low and ``STATUS.self-test running`` is 1.
A record partly drained on the east edge is not completed.
After the run, software enables the lanes again, and the source restarts all lanes from a common time.
A run that ends through ``BIST_CTRL`` or a TAP reset leaves the same state.
The run length, status bits and TAP instructions are in the test logic section of the specification.
