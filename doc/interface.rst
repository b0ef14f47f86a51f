Interface
=========

The read response aligner (``rra``) is seen through seven groups of ports: MemRd headers and response credits from the link, the hand-off to the DRAM scheduler, the flit output, four DFI read ports, the register ring, the rate handshake, and clocks, resets and scan. This chapter gives every port, every field and every outcome that a testbench needs. Timing budgets are in :doc:`constraints`.

Ports
-----

All ports are scalars or packed vectors. Inputs are sampled and outputs are launched on the rising edge of the clock in the table. Every output is driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 32 6 22 40

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - link and core clock, 1,125 MHz
   * - ``mema_clk``, ``memb_clk``
     - in
     -
     - memory clocks for DDR5-6400 (800 MHz) and DDR5-4800 (600 MHz), exclusive at each channel
   * - ``ring_clk``
     - in
     -
     - register ring clock, 250 MHz
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 100 MHz
   * - ``core_rst_n``, ``mem_rst_n``, ``ring_rst_n``
     - in
     - asynchronous
     - resets, active low
   * - ``req_valid``, ``req_hdr[95:0]``
     - in
     - ``core_clk``
     - MemRd header
   * - ``req_ready``
     - out
     - ``core_clk``
     - header accepted when high with ``req_valid``
   * - ``sched_valid``, ``sched_sub[1:0]``, ``sched_slot[4:0]``, ``sched_addr[45:0]``
     - out
     - ``core_clk``
     - slot hand-off to the scheduler
   * - ``sched_ready``
     - in
     - ``core_clk``
     - hand-off accepted
   * - ``sched_flush``
     - out
     - ``core_clk``
     - flush request after a reset
   * - ``sched_flush_done``
     - in
     - ``core_clk``
     - flush answer
   * - ``flit_valid``, ``flit_data[543:0]``
     - out
     - ``core_clk``
     - 68-byte flit
   * - ``flit_ready``
     - in
     - ``core_clk``
     - flit accepted
   * - ``crd_rtn_valid``, ``crd_rtn_num[2:0]``
     - in
     - ``core_clk``
     - response credits returned by the link
   * - ``dfiN_rddata[319:0]``, ``dfiN_rddata_valid[7:0]``
     - in
     - channel N/2
     - DFI read data of subchannel N (N = 0 to 3)
   * - ``dfiN_rdtag_valid``, ``dfiN_rdtag_slot[4:0]``
     - in
     - channel N/2
     - slot tag of the next read issued on subchannel N
   * - ``ring_in_valid``, ``ring_in_data[47:0]``
     - in
     - ``ring_clk``
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data[47:0]``
     - out
     - ``ring_clk``
     - register ring output
   * - ``rate_sel``
     - out
     - ``ring_clk``
     - rate requested from the PHY and scheduler (0: DDR5-6400, 1: DDR5-4800)
   * - ``rate_ack``
     - in
     - asynchronous
     - rate at which the PHY and scheduler now run
   * - ``scan_mode``, ``scan_en``
     - in
     - static, ``scan_clk``
     - test mode and shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``scan_clk``
     - sixteen scan chains

Channel 0 carries subchannels 0 and 1 and channel 1 carries subchannels 2 and 3. Each channel clock is the output of the channel's clock mux, which passes ``mema_clk`` at DDR5-6400 and ``memb_clk`` at DDR5-4800. The PHY launches DFI read data and tags on the selected source clock, so a testbench drives them from ``mema_clk`` or ``memb_clk``, never from a clock inside the block.

MemRd header
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - tag, returned in the response
   * - ``[19:16]``
     - LD-ID, returned in the response
   * - ``[65:20]``
     - line address, address bits 51 to 6
   * - ``[95:66]``
     - reserved, ignored by the block

The transaction layer sends only MemRd requests to this block, so the opcode is not carried. A header is taken at a rising edge of ``core_clk`` where ``req_valid`` and ``req_ready`` are both high. ``req_ready`` comes from a register and does not depend on ``req_valid`` or on the header. The block holds two headers, so it can take one in every cycle while slots are free.

Interleave
----------

The subchannel of a request follows from its line address and the interleave in force (register ``INTERLEAVE``). With granularity ``g`` the interleave bit is ``b = 6 + g`` of the byte address.

.. list-table::
   :header-rows: 1

   * - ways
     - subchannel
   * - 1
     - ``base``
   * - 2
     - ``{base[1], addr[b]}``
   * - 4
     - ``{addr[b+1], addr[b]}``

``sched_addr`` is the whole line address (byte address bits 51 to 6). The scheduler maps it to bank, row and column.

Scheduler hand-off
------------------

A request is given a slot, 0 to 31, from its subchannel's free list, and the slot is offered on ``sched_valid``, ``sched_sub``, ``sched_slot`` and ``sched_addr`` until ``sched_ready`` is high at a rising edge. The offer does not change while it waits. Free lists are first in, first out, filled with slots 0 to 31 in order at reset, and a freed slot joins the tail. A testbench may rely only on the slot being free when it is offered.

The scheduler issues the read of each slot it holds, and on the DFI side gives the slot number on ``dfiN_rdtag_valid`` and ``dfiN_rdtag_slot`` when it issues the read. Read data returns in the order of the tags.

Flush
~~~~~

A reset of the core or of the memory side raises ``sched_flush``. For a core reset, ``sched_flush`` is high from the third core edge after ``core_rst_n`` falls. While it is high the scheduler must accept and discard any hand-off that is still offered, drop every slot that it holds, and stop issuing. It raises ``sched_flush_done`` only after the DFI data of every read that it had issued has been returned. The block then lowers ``sched_flush``, and the scheduler lowers ``sched_flush_done``. The block allocates no slot from the time a reset is detected until eight core cycles after ``sched_flush`` has fallen, and the receive ports drop all DFI data and tags until then. ``sched_flush`` falls only when ``sched_flush_done`` is high, the memory reset has ended and every slot completed by a memory reset has been granted.

An answer counts only if the block has seen ``sched_flush_done`` low while ``sched_flush`` was high, since the flush began and after any core reset ended. An earlier answer is stale, and the block then lowers ``sched_flush`` until ``sched_flush_done`` has fallen, and raises it again. A memory reset during a flush extends that flush, and an answer already given stands.

DFI read ports
--------------

Each memory cycle carries up to eight beats of 40 bits. Beat phase ``p`` is ``dfiN_rddata[40p+39:40p]`` and is valid when ``dfiN_rddata_valid[p]`` is high. Phase 0 is the earliest in time. A read returns one BL16 burst of sixteen beats in consecutive phases, which may start at any phase and continue into the next one or two memory cycles. Bursts may follow each other with no gap. Beats 0 to 7 of a burst are half A of the line and beats 8 to 15 are half B.

The tag of a burst must be given in an earlier memory cycle than the burst's first beat. A receive port holds up to 32 tags. Data with no waiting tag is a scheduler fault and its outcome is not defined.

Codeword
~~~~~~~~

Each beat is one Reed-Solomon RS(10,8) codeword over GF(16), one 4-bit symbol per x4 device. The field uses the primitive polynomial x^4 + x + 1 with alpha = 2.

.. list-table::
   :header-rows: 1

   * - beat bits
     - symbol
     - codeword position
   * - ``[4k+3:4k]``, k = 0 to 7
     - data symbol k
     - k + 2
   * - ``[35:32]``
     - check symbol 0
     - 0
   * - ``[39:36]``
     - check symbol 1
     - 1

The code polynomial c(x) = sum of c_j x^j is a multiple of g(x) = (x + 1)(x + alpha). The decoder forms the syndromes S0 = c(1) and S1 = c(alpha) and acts as follows.

.. list-table::
   :header-rows: 1

   * - syndromes
     - outcome
   * - S0 = 0 and S1 = 0
     - no error
   * - both non-zero, j = log(S1 / S0) at most 9
     - symbol at position j is corrected by adding S0, counted as one corrected beat
   * - both non-zero, j = 10 to 14
     - uncorrectable
   * - exactly one is zero
     - uncorrectable

A distance-3 code cannot always tell two bad symbols from one. Two bad symbols are reported as uncorrectable only when the rule above says so, and otherwise they are miscorrected. The data symbols of an uncorrectable beat are passed on as received. A line with any uncorrectable beat is poisoned.

Response credits
----------------

The link returns credits on ``crd_rtn_valid`` with ``crd_rtn_num`` (1 to 7). One credit allows one response line. The credit counter is 0 after a core reset, so the link must return its initial credits after ``core_rst_n`` rises, and it must keep ``crd_rtn_valid`` low while ``core_rst_n`` is low. The counter holds at most 255 credits. A credit returned in the first cycle after the reset is never lost.

Flits
-----

A flit is 68 bytes on ``flit_data[543:0]``, taken at a rising edge where ``flit_valid`` and ``flit_ready`` are both high. While ``flit_valid`` is high and ``flit_ready`` low, the flit does not change.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[3:0]``
     - flit type, 1 for a response header flit, 2 for a data flit
   * - ``[5:4]``
     - number of lines announced, less one, in a header flit, and zero in a data flit
   * - ``[15:6]``
     - zero
   * - ``[527:16]``
     - payload
   * - ``[543:528]``
     - CRC-16 of bits 527 to 0

The CRC uses the polynomial 0x1F053 (x^16 + x^15 + x^14 + x^13 + x^12 + x^6 + x^4 + x + 1), starts at 0xFFFF, takes bit 527 first, and is neither reflected nor inverted at the end.

A header flit carries one to four response headers. Header ``i`` is at payload bits ``[128i+127:128i]`` (flit bits ``[128i+143:128i+16]``), and unused headers are zero.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - ``[0]``
     - valid, 1
   * - ``[3:1]``
     - opcode, 0 (MemData)
   * - ``[4]``
     - poison
   * - ``[8:5]``
     - LD-ID
   * - ``[24:9]``
     - tag
   * - ``[127:25]``
     - zero

A data flit carries one line of 64 bytes. Beat ``b`` of the burst (0 to 15) gives payload bits ``[32b+31:32b]``, and within a beat data symbol ``k`` gives bits ``[4k+3:4k]``. A poisoned line completed by a memory reset has all-zero data.

Each header flit is followed by the data flits of the lines that it announces, in the order of its headers, and by no other flit. A header announces only lines that are already corrected. Whenever the output can take a flit and no data flit is owed, a header flit is sent for the lines already corrected, up to four, without waiting for lines still in the decode lanes. Under load, lines gather while data flits are sent, so a header carries four lines and four lines take five flits.

Ordering
--------

Lines of one subchannel leave in the order in which their data returned on DFI, which is the order of the tags. Across subchannels the order follows the core cycle in which each line became ready to grant, oldest first, and the lower subchannel first within one cycle. Because that cycle depends on the phase between the memory and core clocks, a testbench must treat the order across subchannels as free. Every line leaves exactly once.

Read latency
------------

With the link idle (``flit_ready`` high, credits available, no other line in the block), the header flit that announces a line is on ``flit_data`` at most four memory cycles plus eleven core cycles after the rising edge of the selected memory clock that captures the line's first valid beat. That is 14.78 ns at DDR5-6400 and 16.44 ns at DDR5-4800. The derivation is in :doc:`specification`.

Register ring
-------------

Register packets travel on a daisy-chained ring. A packet is taken at every rising edge of ``ring_clk`` where ``ring_in_valid`` is high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[47:46]``
     - kind: 1 read request, 2 write request, 3 response, 0 not used
   * - ``[45:40]``
     - node address, 5 for this block
   * - ``[39:32]``
     - register address
   * - ``[31:0]``
     - write data, or the value in a response

A packet taken at a rising edge of ``ring_clk`` appears on ``ring_out_valid`` and ``ring_out_data`` after the third rising edge that follows, and packets leave in the order in which they came. A request with this node's address leaves as a response with the same node and register address. A read response carries the register's value, and a write response carries the value after the write. Every other packet, responses and kind 0 included, passes unchanged. ``ring_in_valid`` must be low while ``ring_rst_n`` is low, and a packet in the first cycle after the reset is served. A packet taken in the last three ring cycles before ``ring_rst_n`` is asserted may be lost, and a write among them may take effect without a response.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x52524101
   * - 0x01
     - ``RATE``
     - RW
     - ``[0]`` rate requested (0: DDR5-6400, 1: DDR5-4800). A write of a value other than the rate in force starts a rate switch, and a write of the rate in force starts nothing. A read returns the value last written.
   * - 0x02
     - ``INTERLEAVE``
     - RW
     - ``[1:0]`` ways (0: 1, 1: 2, 2: 4), ``[4:2]`` granularity ``g``, ``[6:5]`` base subchannel. A write starts a configuration change, and its response carries the configuration still in force. A read returns the configuration in force, which shows the new value once ``STATUS[3]`` and ``STATUS[5]`` both read 0 after the write. Default 0x02 (four ways on 64-byte lines). Ways 3 is taken as 4 and reads back as 3.
   * - 0x03
     - ``STATUS``
     - RO
     - ``[0]`` rate in force, ``[1]`` channel 0 mux passes ``memb_clk``, ``[2]`` channel 1 mux passes ``memb_clk``, ``[3]`` a switch or change is running, ``[4]`` the core is drained, ``[5]`` a write to ``RATE`` or ``INTERLEAVE`` waits
   * - 0x04
     - ``CORRECTED``
     - RO
     - beats corrected, saturating at 2^32 - 1
   * - 0x05
     - ``POISONED``
     - RO
     - lines poisoned by uncorrectable data, saturating
   * - 0x06
     - ``RESET_POISONED``
     - RO
     - lines completed as poisoned by a memory reset, saturating

Writes to read-only registers change nothing. Other addresses read as zero. Bits not listed read as zero, and writes to them are ignored. The counters and ``INTERLEAVE`` are copied from the core about every ten ring cycles, so a read shows them at most 64 ``ring_clk`` cycles old. During a reset of the core or of the ring the copies keep the values last copied, and reads show current values at most 64 ring cycles after the reset ends. ``CORRECTED`` counts every corrected beat, also a correction of a check symbol and corrections in a poisoned line. The counters and the configuration in force are cleared by a core reset. A pending rate switch runs before a pending configuration change.

Rate switch and configuration change
------------------------------------

A rate switch runs in this order:

1. The core is drained. It takes no MemRd header (``req_ready`` low) and allocates no slot, and reports itself drained once every slot is free, no hand-off is offered, no flush runs, and the packer is empty with its last flit taken.
2. ``rate_sel`` takes the new rate once the ring has seen the drained core. The PHY and scheduler change their rate and answer on ``rate_ack``. A core or memory reset that comes once the core is drained does not stop the switch, so ``rate_sel`` can change during the flush that the reset starts. No read is then held or in flight.
3. Once ``rate_ack`` equals ``rate_sel``, both clock muxes are switched, and the sequence waits until both report the new source.
4. The drain is released.

A configuration change drains the core in the same way, applies the written ``INTERLEAVE`` value, and releases the drain. A ``RATE`` write during the drain of a switch, before ``rate_sel`` has moved, sets the rate that the switch goes to, and a write of the rate in force then ends the switch without a change. Any other write to ``RATE`` or ``INTERLEAVE`` while a sequence is running is kept and acted on when the running sequence ends. Each clock mux output keeps every high and low phase at least as long as half the period of the faster source (625 ps).

A header is decoded with the configuration in force when its slot is allocated, not when it is taken. The drain allocates no slot, so a header that the block holds without a slot when a change begins (its subchannel's free list is empty, or it waits behind such a header) is decoded under the new value once the drain is released, and its line is read from the subchannel that the new value gives. Every hand-off therefore carries the subchannel of the configuration in force at the hand-off.

Resets
------

Each reset is active low, asynchronous to every clock, and taken through a two-stage synchronizer in each domain that it resets. A reset must stay asserted for at least eight ``ring_clk`` cycles (32 ns), and every clock must run while it is asserted. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - effect
   * - ``core_rst_n``
     - The core restarts with every slot free, no credit, the default configuration and cleared counters. Requests in flight are lost, since the link is reset with the core. Both channels' receive ports are held in reset with the core. ``sched_flush`` is raised during the reset, as given under Flush. A configuration change that the reset meets leaves either the written value or the default in force, and ``INTERLEAVE`` shows which once ``STATUS[3]`` and ``STATUS[5]`` read 0.
   * - ``mem_rst_n``
     - The receive ports, the write side of the landing buffers and the completion queues restart empty. The core completes every slot that is allocated and not yet granted as a poisoned response with zero data, carrying the slot's tag and LD-ID, and counts it in ``RESET_POISONED``. Lines already granted leave normally. ``sched_flush`` is raised when the reset is detected.
   * - ``ring_rst_n``
     - The ring node restarts. The rate in force, the clock muxes and the configuration in force do not change, and ``RATE`` and ``rate_sel`` return to the rate in force. A running sequence stops, and the drain is released once both muxes report the rate in force and ``rate_ack`` equals ``rate_sel``. Writes that wait are dropped. A configuration change that the reset stops may have been applied, and ``INTERLEAVE`` shows which. The ring's copies of the counters and of ``INTERLEAVE`` are kept, as given under Registers.

The rate in force returns to DDR5-6400 only when the ring and the memory side are in reset together, as at power-up.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two requests for one address
     - independent slots and responses, order across subchannels free, order within a subchannel as the tags
   * - two requests with one tag
     - both answered, each with that tag
   * - requests to one subchannel with no free slot
     - ``req_ready`` stays low until a slot of that subchannel is freed, and later requests wait behind the header
   * - one slot
     - a slot is offered only while free, and is freed only after the tag table and both landing entries of its line have been read
   * - one landing entry
     - belongs to one slot, written only by that slot's burst
   * - heads of several subchannels ready in one core cycle
     - one grant per core cycle, oldest first, lower subchannel first within a cycle
   * - tag table read and write in one cycle
     - at different slots, since a slot is written only when allocated
   * - credits returned in the cycle of a grant
     - both counted
   * - ``flit_ready`` low
     - the flit holds, grants stop once the packer's line buffers are full
   * - ring write during a switch or change
     - as in Rate switch and configuration change
   * - MemRd header during a drain or flush
     - not taken (``req_ready`` low)
   * - DFI data or tag during a flush or reset
     - dropped
   * - reset during traffic
     - as in the reset table
