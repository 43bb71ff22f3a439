Specification
=============

``tabouret_bcr`` is the bus-cycle reconstruction and search engine of a logic-analyzer acquisition ASIC.
It takes transition records of up to four processor buses from the acquisition memory controller, rebuilds each bus's cycles, compares every completed cycle with a set of predicates, raises trigger flags to the front end and writes the matching cycles, except those matched only by trigger-only predicates, in time order, to a record buffer that drains on the east edge.
It is one flat block in IHP SG13G2 with four identical lanes, a merge, a record buffer, an AHB-Lite register slave, and the test logic (scan, memory self-test and an IEEE 1149.1 TAP).
What is seen at the ports and registers is specified in the interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_lane0`` to ``u_lane3``
     - ``bcr_lane``
     - input register, time, strobe edges, protocol machine, outstanding-transaction table (``u_table_addr``, ``u_table_attr``, ``u_table_time``), predicates, cycle record, match FIFO, trigger flags
   * - ``u_merge``
     - ``bcr_merge``
     - time-ordered merge of the four match FIFOs
   * - ``u_record_buffer``
     - ``bcr_record_buffer``
     - 512-entry record FIFO in six RAM slices ``u_slice0`` to ``u_slice5``
   * - ``u_output``
     - ``bcr_output_stage``
     - 64-bit drain on the east edge
   * - ``u_ahb``
     - ``bcr_ahb_slave``
     - AHB-Lite slave on the fabric clock
   * - ``u_crossing``
     - ``bcr_reg_crossing``
     - request and acknowledge crossing between the fabric and core domains
   * - ``u_core_regs``
     - ``bcr_core_regs``
     - global registers and the core register bus
   * - ``u_tap``
     - ``bcr_tap``
     - IEEE 1149.1 TAP controller
   * - ``u_bist``
     - ``bcr_bist_ctrl``
     - March C- controller
   * - ``u_fabric_clock_mux``
     - ``bcr_clock_mux``
     - test clock mux of the fabric domain
   * - ``u_core_reset_sync``, ``u_fabric_reset_sync``
     - ``bcr_reset_sync``
     - reset synchronizers with test bypass

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - input register at the west edge
   * - L1
     - time (sum of deltas), bus-clock edge and qualifiers
   * - L2
     - protocol machine: read index (the beat's entry) and write index (the new address), in-order queue of expected beat counts and in-order error decisions, bypass selects and read suppression, table read requests
   * - L3
     - table RAM access; read data captured in flops beside the RAM pins
   * - L4
     - bypass, open-tenure state and split-bus error decisions, beat count, every table write (issued here, made in the next cycle), field comparators
   * - L5
     - match bits per predicate, store decision, cycle record assembly, trigger flag launch
   * - L6
     - match FIFO write of stored records, watermark; trigger flag repeaters and output register

A record moves one stage a cycle and never stalls between L0 and L6.
A record carries two table indices, because one record can bring a beat of an older tenure and the address of a new one.
Port A of the table RAMs takes at most one write a record: on the split bus an address or a beat-count write-back (an address and a beat on one tag make one write, the new entry with its count after the first beat), on the in-order bus only addresses.
In-order beats are counted at L2 from the queue of expected beat counts, so they need no write-back.
A write is readable from the next cycle.
A read at L3 that follows a write of the same index within two cycles takes the whole entry from bypass registers, and a read and a write of one address are never made in one cycle.
The tag equality that selects the bypass is registered a stage earlier, so the loop of back-to-back beats on one tag holds only the beat-count register, its increment and the bypass mux.

The open-tenure vector of the split bus is written at L4, where a tenure's last beat is known, and read at L3, and each record carries its open bit through the bypass registers.
Deciding split-bus errors at L2 fails: after an address and its only beat on tag 0, a second address on tag 0 would be counted as an address on an open tag.
Every table write, the address writes included, is issued from L4, so that port A never needs two writes in one cycle.
A split-bus record with both qualifiers takes the address first: after an address on tag 0 expecting two beats, a record with both qualifiers on tag 0 is one address error and beat 0 of the new tenure.
An in-order record with both qualifiers takes the beat first, so with 16 tenures open, a record whose beat closes the oldest opens its own tenure without an error.
A beat past the expected count on the split bus is a beat on a free tag.
One record carries one tag, so an address and a beat of two different split-bus tags at one bus-clock edge are outside the interface.
These rules were checked on the Murphi models described in the model documentation.

The match FIFO has 16 entries.
``tr_ready`` is a register, and a lane accepts a record only while its FIFO has room for every record that may be in flight between the port and the FIFO, so that no record stalls after its transfer.

Lane details
------------

The attribute RAM word holds the attributes in bits 15:0, the index of the last beat in 19:16 and the beat count in 23:20.
Bits 31:24 are 0.

The match FIFO is a registered head and 15 clock-gated entries.
A record reaches it at the 7th edge after its transfer, and its count reaches the west edge two edges later.
``tr_ready`` is loaded high when F + P + R is at most 15, where F is the FIFO count as seen at the west edge, P the transfers over the last 8 edges and R the current ``tr_ready``.
Ten entries are so reserved for records in flight and six are left for the merge's wait, so at full rate ``tr_ready`` stays high while the FIFO holds 6 records or fewer.

The trigger flag register is loaded at the 9th edge after the transfer: the cycle record at L5 launches the flag, and two repeater stages carry it to the west edge.

Release 1.1 (ID version 0x02) gives each predicate a trigger-only bit, ``PRED_CTRL`` bit 1, held in the lane registers beside the enable bit and written by the same register write.
The match bits at L5 are those of the enabled predicates that match, as in release 1.0, and they launch the trigger flags and count in ``HITS`` unchanged.
The push into the match FIFO at L6 is registered at L5 as the OR of the match bits whose trigger-only bit is 0, and ``MATCHES`` counts the pushes.
A record that matches only trigger-only predicates therefore takes no FIFO entry, merge slot or record buffer entry.
With every trigger-only bit 0 the push is the OR of all match bits, as in release 1.0.

``tr_ready`` falls one cycle after ``hold`` rises or ``enable`` falls, and ``trig_flag`` one cycle after ``hold`` rises.
A disabled lane raises the flags of the records that it still drains.
A record transferred in that cycle after ``enable`` falls is taken normally, and one sampled at the edge where ``hold`` is first high is dropped.
``hold`` restarts the in-order sequence numbers, keeps the time, previous strobes and watermark, and stops watermark updates.
``idle`` lags the lane by one cycle.

A configuration change during traffic takes effect stage by stage: strobe selects and ``len_pos`` at L1, the protocol at L2 and L4, predicate values and masks at L4, and predicate enable and trigger-only bits at L5.
Software changes ``LANE_CFG`` only while the lane is disabled, and a predicate's value and mask only while the predicate is disabled, as the interface document states under Predicate updates.
``ERR_BEAT``, ``ERR_ADDR``, ``CYCLES`` and ``MATCHES`` wrap at 32 bits, ``LANE_CFG`` reads back its defined fields only, and ``OPEN`` counts for the protocol selected.
``len_pos`` values of 13 to 15 take attribute bits above 15 as 0.
A record with a delta of 0 is valid.

Merge and output details
------------------------

The merge keeps two candidate entries a lane and pops a lane's match FIFO whenever it holds fewer than two, so ``head_pop`` depends only on registers.
Its first stage makes the six pairwise time compares and the twelve watermark compares, and its second reads the taken entry into the record buffer's write register.
It writes at most one record a cycle, from one lane or several.
A lane's watermark stays in force after its enable falls until the lane holds no record, which the merge reads as the enable, two delayed copies of it and the lane's ``idle``.
The delayed copies cover a record transferred in the cycle in which the enable falls, which ``idle`` shows two cycles later.
The candidates are ranked by their distance from the point 2^31 ticks before the time of the reference, the candidate of the lowest lane that holds one.
Each candidate's place on either side of the reference is read from the pairwise compares, so the rank needs no compare of its own.
The rank is total for any times and equals the sign comparison whenever the candidates lie within 2^31 ticks after one of them, which holds for candidates within 2^30 ticks of each other.
A one-step proof over every state of the merge shows both (``make rel15-check-rank``).

The record buffer reads a record at the earliest two edges after its write, and keeps three credits for the capture flops, a staging register and the output register.
``STATUS`` counts a record in the buffer level from the merge output until its last beat leaves the east edge.
``RECORDS`` counts record buffer writes.
Release 1.3 (ID version 0x03) adds ``STATUS`` bit 5, buffer was full, a flop in ``u_core_regs`` that is set at the end of every cycle in which the buffer level is 512 and cleared by a ``STATUS`` write with bit 5 set, the set taking precedence.
Its TAP reads IDCODE ``0x20BC2001``, version 2 where releases 1.0 to 1.2 read version 1.
Release 1.3 changes nothing else, and its gates are spare cells of release 1.2 joined in the metal layers (Integration notes, Release 1.3).
Releases 1.4 and 1.5 keep the registers, ``ID`` and IDCODE of 1.3, change the merge as above, and are each laid out afresh (Integration notes, Release 1.4 and Release 1.5).

The AHB-Lite slave ignores ``haddr[1:0]`` and treats BUSY as IDLE.
``hrdata`` keeps the last read value, and is 0 after ``hresetn``.
A write is acknowledged two core cycles after it is made, as a read is.
An access whose acknowledge had crossed before the core reset asserted can still end OKAY.
The self-test fail flags reach the TAP without synchronizers, because they are steady once the synchronized done is seen.

Internal interfaces
-------------------

Core register bus
~~~~~~~~~~~~~~~~~

``u_core_regs`` drives ``reg_wr`` and ``reg_rd`` (one-cycle pulses), ``reg_addr[15:2]`` and ``reg_wdata[31:0]`` to every lane.
A lane registers them once at its input and decodes its own range (0x1000 (k+1) to 0x1000 (k+1) + 0xFFF).
It returns ``reg_rdata[31:0]`` exactly 2 cycles after ``reg_rd`` at its port, and 0 at all other times, so the read data of all lanes are ORed.
A write takes effect at the edge after it is registered.

Lane to merge
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``head_valid``
     - lane to merge
     - the match FIFO is not empty
   * - ``head_record[191:0]``
     - lane to merge
     - the FIFO's oldest cycle record, complete with lane and match bits
   * - ``head_pop``
     - merge to lane
     - removes the head at this edge, the next head is shown in the next cycle
   * - ``watermark[31:0]``
     - lane to merge
     - time of the last record that left L6
   * - ``idle``
     - lane to merge
     - no record in L0 to L6 and the match FIFO is empty

Lane control
~~~~~~~~~~~~

``enable`` (level) and ``clear`` (one-cycle pulse when enables are set from all zero) come from ``u_core_regs``.
``hold`` comes from ``u_bist`` and is a synchronous clear of the lane's state with its configuration kept.

Self-test broadcast
~~~~~~~~~~~~~~~~~~~

``u_bist`` drives one broadcast bus for the 256-deep group and one for the 512-deep group (``bist_en``, ``bist_addr``, ``bist_wr``, ``bist_rd``, ``bist_wdata``, ``bist_expect``, and ``bist_clear`` for both).
Each RAM wrapper holds a collar that registers the bus, compares the read data a cycle after the read and keeps a sticky fail flag.
Fail bit ``lane*3 + r`` is table RAM r of a lane (0 address, 1 attributes, 2 start time), and bits 12 to 17 are record RAM slices 0 to 5.
