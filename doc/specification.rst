Read response aligner
=====================

The read response aligner (``rra``) returns read data for a CXL Type-3 memory expander. It takes MemRd headers from the transaction layer, hands each read to the DRAM scheduler with a landing slot, captures the DFI read data of two DDR5 channels (four 40-bit subchannels) into SRAM, corrects one 4-bit symbol in every beat, and sends the responses to the link as 68-byte flits. It is one flat ASAP7 block, closed at 1,125 MHz for both DDR5 rates and for scan shift on one routed database.

.. toctree::
   :maxdepth: 1

   interface
   constraints
   design_review
   model_check
   integration

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - module
     - clock
     - function
   * - ``rra_req``
     - core
     - takes a header, decodes the interleave, allocates a slot from the subchannel's free list, writes the tag table and offers the slot to the scheduler. Runs the flush after a reset and the drain for the ring.
   * - ``rra_tag_table``
     - core
     - tag and LD-ID of each of the 128 global slots, in one ``fakeregfile_128x64``
   * - ``rra_rx`` (four)
     - channel
     - captures DFI, realigns beats to half lines, takes the slot tag, writes the landing buffer and publishes completed lines
   * - ``rra_landing`` (four)
     - channel, core
     - five ``fakeregfile_64x64`` side by side, 320 bits by 64 entries, entry {slot, half}
   * - ``rra_cq`` (four)
     - channel, core
     - completed slots in issue order, with a 6-bit Gray write pointer into the core
   * - ``rra_arb``
     - core
     - response credits, the ready heads and their age, one grant per core cycle to a free lane
   * - ``rra_lane`` (``DECODE_LANES``)
     - core
     - reads a line in two halves and corrects it with eight ``rra_rs_decoder``
   * - ``rra_packer``
     - core
     - line buffers, response header and data flits, CRC-16, output register and skid, error counters
   * - ``rra_ring_node``
     - ring
     - register ring node, with ``rra_rate_switch`` for rate switches and configuration changes
   * - ``rra_clock_mux`` (two)
     - memory, scan
     - glitch-free choice of ``mema_clk`` or ``memb_clk`` for one channel, and the scan leg

Kit cells and macros are instantiated only in ``rra_ram_64x64``, ``rra_ram_128x64``, ``rra_clock_mux_cell`` and, as inferred registers, in ``rra_sync`` and ``rra_reset_sync``. The RTL has no clock gate of its own.

``DECODE_LANES`` is 2. One lane reads a line over two core cycles, so a single lane returns at most half a line per cycle, which is below the 4/5 of a line per cycle that the flit format allows. Only two lanes reach the specification's sustained return of 800 lines per thousand core cycles.

Data path
---------

A line is 64 bytes, one BL16 burst of sixteen 40-bit beats. A receive port counts beats as they arrive in any phase, collects eight beats as half A and eight as half B, and writes each half as one 320-bit landing entry. A burst starts at the lowest valid phase of a cycle with no burst in progress, or, in the last cycle of a burst that started at phase p, at the lowest valid phase at or above p. Each half is written through a falling-edge register so that the macro's 50 ps write hold needs no buffers. Half A goes to entry {slot, 0} at the memory edge after the capture that completes it, and half B to {slot, 1} one edge later. That edge also pushes the completion queue and updates its Gray pointer, two memory edges after the capture of the first beat for start phase 0 and three for phases 1 to 7.

The request unit holds two headers, allocates a slot at most once per cycle, writes the tag table through falling-edge registers and offers the slot to the scheduler from a one-entry register. After a memory reset it walks the 128-slot allocation map, one slot per cycle, and asks the arbiter for a poison grant for every slot that is allocated. A poison grant takes a credit and a line buffer like any grant, reads no landing entry, and its line leaves with zero data and the poison bit set.

In the core, the arbiter keeps the head of every completion queue, its landing read address and its age. A grant needs a response credit, a free packer line buffer and a free lane, and at most one grant is made in a core cycle because the tag table has one read port. The lanes take grants in turn, so the two lanes always read different lines and together reach one line per cycle. The packer holds each corrected line until its data flit leaves.

Pipeline
~~~~~~~~

Core edge 0 is the first edge of ``core_clk`` at which the first synchronizer stage of a completion pointer holds the new value.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - core edge
     - registered
   * - 1
     - second synchronizer stage
   * - 2
     - head ready: slot, read address {slot, half A} beside the subchannel's macros, age
   * - 3
     - pick: the macros take half A's address, the granted global slot is registered, the queue is popped
   * - 4
     - half A in the lane register, the macros take half B's address, the tag table takes the global slot
   * - 5
     - half B in the lane register, syndromes of half A, tag and LD-ID out of the tag table, the slot is freed
   * - 6
     - half A corrected, syndromes of half B
   * - 7
     - half B corrected, the line and its poison bit in a packer line buffer
   * - 8
     - header flit assembled
   * - 9
     - CRC and flit register: the header flit
   * - 10
     - the line's data flit

Read latency
~~~~~~~~~~~~

The bound is four memory cycles plus eleven core cycles from the memory edge that captures the line's first valid beat (M0) to the header flit, with the link idle. The worst phase is a burst that starts in phase 7: beat 0 is captured at M0, beats 1 to 8 at M1 and beats 9 to 15 at M2. Half A is written after M2 and half B at M3, which also updates the Gray pointer. The pointer reaches the first synchronizer stage within its 0.64 ns bound, and the next core edge is edge 0.

.. list-table::
   :header-rows: 1

   * - rate
     - 3 memory cycles
     - pointer path
     - to edge 0, worst
     - edges 0 to 9
     - latency
     - bound
     - margin
   * - DDR5-6400
     - 3.75 ns
     - 0.64 ns
     - 0.89 ns
     - 8.00 ns
     - 13.28 ns
     - 14.78 ns
     - 1.50 ns
   * - DDR5-4800
     - 5.00 ns
     - 0.64 ns
     - 0.89 ns
     - 8.00 ns
     - 14.53 ns
     - 16.44 ns
     - 1.91 ns

The testbench measures the same interval in zero-delay simulation over start phases 0 to 7 and swept clock phases, where the pointer path takes no time, and reports the least margin as ``read_latency_margin_ps``.

Throughput
~~~~~~~~~~

Four lines take five flits, a header flit and four data flits, so the link carries at most 0.8 lines per core cycle (57.6 GB/s at 1,125 MHz). Each subchannel returns one line every two memory cycles, 0.36 lines per core cycle at DDR5-6400, so four subchannels offer 1.4 lines per core cycle and the flit output is the limit. A grant at edge g reserves a line buffer. The line is written at g + 4, can be announced by a header at g + 5, and its buffer is freed when its data flit is assembled. In steady state a header at edge h carries the four lines granted at h - 8 to h - 5, whose data flits leave at h + 1 to h + 4, so each buffer is busy for ten cycles per line. At 0.8 lines per cycle that takes eight buffers. Fewer buffers shorten the headers.

.. list-table::
   :header-rows: 1

   * - line buffers
     - lines per thousand core cycles
     - lines per header
   * - 6
     - 666
     - 2
   * - 7
     - 750
     - 3
   * - 8
     - 800
     - 4

The figures come from a unit simulation of the arbiter, lanes and packer under full load. ``rra_packer`` has eight line buffers of 512 bits. A subchannel's next head is ready two edges after its pick, so one subchannel is granted at most every other cycle. That is enough, because each subchannel delivers a line only every two memory cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - write clock
     - read clock
   * - landing buffer
     - ``fakeregfile_64x64``
     - 20
     - 8.36 x 28.0
     - channel
     - ``core_clk``
   * - tag table
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - ``core_clk``
     - ``core_clk``

Write masks are tied high because every write is a whole word. The macros' clock-to-output is 218 ps and their setup and hold are 50 ps, from a Liberty view that has one typical table for every corner, so every figure that depends on a macro pin is an estimate. The macros' pins are all on the left edge on M4, and the macros obstruct M1 to M4.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``core_clk``
     - 888.9 ps
     - every core register, 21 macro read clocks, the tag table's write clock
   * - ``mema_clk``
     - 1,250 ps
     - through each channel mux: receive ports and 10 landing write clocks, and the mux's own synchronizers
   * - ``memb_clk``
     - 1,666.7 ps
     - as ``mema_clk``, at DDR5-4800
   * - ``ring_clk``
     - 4,000 ps
     - the ring node
   * - ``scan_clk``
     - 10,000 ps
     - every root in scan shift

Each channel clock mux is glitch-free. The select from the ring is synchronized on each raw source clock, the running leg's enable falls at its own clock's falling edge, and the other leg's enable rises only after the first has fallen. So no high or low phase at the output is shorter than the shorter phase of the two sources (625 ps). The scan leg follows, and ``u_core_clock_root`` and ``u_ring_clock_root`` give the other roots their scan legs.

Clock trees
~~~~~~~~~~~

One tree is built behind each root: ``u_core_clock_root`` for the core, each channel mux's scan leg for its channel, and ``u_ring_clock_root`` for the ring. The flow's SDC declares ``mema_clk`` and ``memb_clk`` physically exclusive and leaves the mux selects free, so the same buffers are built once and repaired for 800 MHz, 600 MHz and hold at the fast corner in both modes. In shift, ``scan_clk`` runs through every root and so through the same trees. The trees are built as follows:

* The tree builder uses one buffer, ``BUFx12`` in SLVT, with leaf clusters of at most 30 sinks and 80 um in diameter. Clusters larger than the tool's default take one buffer level out of the core tree. Clock wires are estimated on M5.
* Once the trees are built, the delay buffers that latency balancing put into the channel trees come out again, and each channel branch buffer moves to the centre of its loads (``runs/cts-5.rst``). A leaf with flops on both sides of a register-file pair gives those beyond the pair a ``BUFx12`` of their own, and a leaf whose flops span more than 45 um (half-perimeter of their box) is cut into two groups by position in the same way, its own buffer moving to the centre of the group it keeps (``runs/cts-6.rst``). Each such buffer, and each register-file clock buffer below, is fed from the net ahead of the leaf buffer of the same tree whose driver stands nearest to it, so it keeps a leaf's insertion on a short wire. In ``route-10`` they were fed from the net ahead of the leaf that they came from or stood nearest to, and one such net carried a cut leaf's far half and three register-file clock buffers over 70 by 52 um, whose loads saw 328.2 ps of slew once extracted (``runs/route-10.rst``). Such leaves were routed round the register files on M2 to M4 and gave up to 171.55 ps of clock-pin slew at TT. The bound was 55 um until ``route-6``, where channel 0's leaf 26, spanning 52.3 um, gave 82.971 ps at TT and set the channel's latest sinks (``runs/route-6.rst``).
* Global routing takes clock nets on M4 to M7, the platform's clock layer range, and ends by reading every clock net's load slew on its parasitics. Over 160 ps, half Liberty's limit, the flow stops there: the net above read 166.6 ps at global routing in ``route-10`` and no other clock net more than 110.5 ps.
* ``CLOCK_NDR = 1`` routes every clock net at twice the width and spacing on M4 to M7, where global routing puts clock nets; it is off. In ``route-6`` two trunk wires and leaf 26 of channel 0 were laid with more resistance than in ``route-4`` on the same tree and cell places, which took the channel's skew from 60.3 to 81.6 ps (``ddr6400``, slow). With the rule, in the trial ``route-7``, detailed routing took 48 minutes for its second pass against 19 and left 7,415 violations against 5,293, and the trial was stopped before it ended (``runs/route-7.rst``).
* Each root cell is moved to the centre of its registers and takes SLVT, and each clock port's input buffer is a ``BUFx12`` in SLVT that drives the wire to it. The input buffer of ``scan_mode``, which drives the select of every root, is upsized to ``BUFx12f``, because no repair sizes a net under case analysis. Each root takes the inverted select from an ``INVx2`` of its own beside it (``scan_mode_inv_N``, on net ``scan_mode_n_N``), on the straight select's wire: in ``route-4`` one ``INVx11`` beside the port drove the inverted select 190 um to the farthest root, whose pin reached 331.5 ps of slew at SS against Liberty's 320 ps.
* The register-file clock pins are taken off the clock nets while the tree is built. Each pin then gets a ``BUFx24`` in SLVT of its own, fed as above from a leaf buffer's input net in the tree of the registers that share its clock, so the macros hang on the register trees at about their insertion and not on a macro tree of their own. The buffer stands on the nearest core M5 supply strap rather than at the pin, because the macro halos cut the straps and a buffer beside a macro would draw its current over up to 5 um of M1 and M2 rail.

In ``route-2`` the trees had 587 ``BUFx12`` and 42 register-file clock buffers. Core insertion was 337.5 ps and channel insertion at most 366.0 ps, late at the slow corner with the derates.

The plan had LVT tree buffers. A tree trial with LVT buffers on an earlier placement, whose database was not kept, reported up to 382 ps of core insertion at the slow corner, over the 350 ps bound, and the SLVT tree of ``route-1`` reported up to 326 ps, both nominal from the tree builder's report. The tree has a few hundred cells, so its share of the leakage and of the SLVT cell count stays small. The SLVT share is checked against its bound of 25% on the final database.

Resets
------

Each raw reset enters each domain that it resets through ``rra_reset_sync``, which asserts and releases the domain's synchronous reset two edges after the raw reset changes. The receive ports of both channels are reset by the memory reset or the core reset. The core also synchronizes ``mem_rst_n`` to see a memory reset, and the ring synchronizes it to decide the power-up rate.

Inputs that carry no ready (response credits and ring packets) pass through three unreset register stages, one more than the reset synchronizer has. A credit or packet in the first cycle after the reset is released therefore reaches logic that has left reset, even when the reset synchronizer takes an extra edge to resolve. DFI inputs need no such stages, because the receive ports drop all DFI traffic until the flush that follows every reset has ended.

The completion queues' write pointers are reset only by the core reset. A memory reset leaves them where they are, and the core's read pointers follow them until the flush ends. So a pointer never jumps while the core is reading it.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - crossing
     - scheme
   * - completion pointer, channel to core
     - 6-bit Gray pointer, two-stage synchronizer, queue words qualified by it, ``set_max_delay`` 0.64 ns
   * - landing buffer
     - written on the channel clock, read on ``core_clk`` only after the pointer shows the line
   * - flush active, core to channel
     - level, synchronizer in each receive port
   * - drain request, ring to core, and idle, core to ring
     - level handshake through synchronizers
   * - configuration, ring to core
     - request and acknowledge, value held while the request is high, applied only while drained
   * - counters and configuration in force, core to ring
     - request and acknowledge, snapshot held while the acknowledge is high and through a core reset
   * - mux select, ring to each source clock, and leg state, back to ring
     - synchronizers on the raw source clocks and on ``ring_clk``
   * - ``rate_ack``, outside to ring
     - synchronizer
   * - resets
     - ``rra_reset_sync`` in each domain

Every crossing path is bounded by ``set_max_delay`` with ``-ignore_clock_latency``, at most 0.8 ns, and has no hold check. The Gray pointers take 0.64 ns, the 0.8 ns skew limit less 80 ps of launch skew and 80 ps of capture skew, and each pointer's synchronizers are placed together.

Size
----

The first synthesis of the complete RTL, flat at the slow corner, gave 72,641 cells and 9,977 um2 of cells, with 14,887 flops. The plan's estimate of about 48,000 instances is corrected to about 73,000 cells at synthesis (73,268 in ``route-2``). With clock trees and hold buffers the routed database of ``route-2`` holds 77,012 standard cells, fill and taps left out.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_packer``
     - 32,341
     - 5,980
     - 4,256
   * - ``g_sub[*].u_rx`` (four)
     - 19,457
     - 4,536
     - 2,824
   * - ``g_lane[*].u_lane`` (two)
     - 9,492
     - 1,926
     - 1,411
   * - ``u_req``
     - 6,394
     - 1,208
     - 823
   * - ``g_sub[*].u_cq`` (four)
     - 4,224
     - 776
     - 546
   * - ``u_ring_node``
     - 1,261
     - 342
     - 181
   * - ``u_arb``
     - 370
     - 80
     - 48

The unit figures come from a synthesis that keeps the units apart and are within 1.5% of the flat netlist. The packer holds 44% of the cells, in its eight line buffers, the multiplexers that build header and data flits from them, and the CRC over 528 bits. ``DECODE_LANES`` = 1 would give about 67,900 cells, which is nearer the estimate, but it returns only 500 lines per thousand cycles, so the design keeps two lanes.

With the macro outlines (4,963 um2) the instances take 14,939 um2. At 56% the core needs 26,677 um2, which as a 3:2 rectangle is 200.0 by 133.4 um. The core is 3,704 sites by 494 rows, 200.016 by 133.38 um (26,678 um2), and the die is 206.55 by 137.70 um (28,441.9 um2).

Floorplan
---------

Data enters on the south edge and leaves on the north edge. The die is a 3:2 rectangle sized for 56% utilization at the first synthesis, and the bands of the plan are stretched to the taller core.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - band, south to north
     - height
     - contents
   * - receive
     - 24 um
     - four receive ports in subchannel order, each in a column above its DFI pins
   * - landing
     - 58 um
     - two tiers of 28 um, 2 um apart. The lower tier holds banks 0 to 2 of every subchannel, in six facing pairs across the core in subchannel order, and the upper tier holds banks 3 and 4 of each subchannel as one facing pair centred on its column. The pin edges face channels that carry the write bus up and the read bus north.
   * - core
     - 51 um
     - arbiter at the centre of the landing band's north side, the lanes above it, the packer under the flit pins, the request unit and the tag table at the north-west under their pins

The ring node and the clock muxes' synchronizers stand at the west edge beside their pins, and the clock root cells are moved to the centre of their registers (Clock trees). The macros block M1 to M4, so buses cross them on M5 to M7, and M6 is the only horizontal layer over the landing band. The read buses of the outer columns turn towards the central lanes in the core band. The pins are listed in :doc:`integration`, Pins.

Power grid
~~~~~~~~~~

The core grid has rails on M1 and M2 along the rows and straps on M5, M6, M8 and M9. VDD and VSS each have one strap in every pitch.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
   * - M1, M2
     - east-west, on the rows
     - 0.018
     - 0.54
   * - M5
     - north-south
     - 0.12
     - 5.4
   * - M6
     - east-west
     - 0.288
     - 10.8
   * - M8
     - east-west
     - 1.6
     - 10.8
   * - M9
     - north-south
     - 1.6
     - 10.8

M6 and M8 both run east-west, and M7 carries no core straps, so the M8 straps land on the M5 straps through stacked vias. Each M5-to-M8 stack has at most four rows of cuts, so that its landing pad on M6 stays within the 0.64 um width limit of M6 (rule M6.W.2) across the 1.6 um M8 strap. Full stacks broke that rule 219 times in ``route-1``. The M9 straps carry the supply pins.

Four-cut stacks cannot carry a register file's current. The register files draw about 10 mA each at sign-off's workload (7.1 mW in ``signoff-2``, Liberty's typical power at that workload and the 1.8 mW per macro that the sign-off configuration adds), and in ``route-2`` six four-cut stacks per macro gave 22.3 mV (3.19%) of static drop at a register file. Every register file therefore has a grid of its own over it, whose M7 straps meet the core's M8 straps with full via arrays.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - connected to
   * - M5
     - north-south
     - 0.12
     - 2.7
     - the macro's M4 stripes, M6
   * - M6
     - east-west
     - 0.288
     - 2.7
     - M5, M7
   * - M7
     - north-south
     - 0.544
     - 2.7
     - M6, the core's M8 straps

The V6 and V7 arrays have a cut pitch of 0.08 um, which keeps the cuts at their 45 nm spacing. Over each macro the straps take 21% of M6 and 40% of M7 from the buses that cross the landing band.

Scan
----

Sixteen chains stay each within one clock domain, so no lockup latch is needed, and are balanced by length within their domain. The stitch gives each further chain to the domain with the longest chains, so the core has nine chains, each channel three and the ring one. Their lengths are listed in :doc:`integration`, Scan. Falling-edge flops stand at the head of each chain, since a rising-edge flop after them takes their bit half a cycle later, as a lockup latch would. The kit's scan flop has only an inverted output, so a chain inverts at every flop, and the scan shift simulation expects that. The registers on the raw memory clocks inside the clock muxes are not scanned.

Timing closure
--------------

All three modes are closed on one database. The flow times itself against the flow SDC (:doc:`constraints`, Flow constraints), which covers both rates at once, and repairs to 80% of Liberty's slew and capacitance limits and to 32 loads a net, with 10 ps of setup margin and 10 ps of hold margin. The flow SDC cannot show the shift mode's hold at the ports (:doc:`constraints`, Shift mode), so two further steps repair hold against the shift SDC, one after the clock trees and one after routing.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - step
     - constraints
     - action
   * - functional repair
     - flow SDC
     - Setup and hold are repaired on the built trees with placement estimates.
   * - shift-mode hold repair
     - shift SDC
     - Hold is repaired with a 10 ps margin on every path but those from ports into scan flops' D pins; then with 30 ps on the port paths into D pins whose input has at least 200 ps of functional setup after the functional repair; then with 10 ps on every port path. The new cells are legalized after each pass.
   * - functional setup repair
     - flow SDC
     - Setup is repaired again to the 10 ps margin, with every hold delay cell held so that none is removed.
   * - functional check
     - flow SDC
     - The tree stage fails if the shift-mode repair took from the worst functional setup or hold slack and left it under the flow's 10 ps margin.
   * - routing
     - flow SDC
     - Global routing with repair, detailed routing, fill and a first extraction.
   * - functional room
     - flow SDC
     - Each input's functional setup slack and the worst functional setup and hold are measured on the routed database with its extraction, in a session of their own.
   * - slew and shift-mode hold ECO
     - shift SDC
     - On the routed database with its extracted parasitics, a round repairs only if a shift-mode hold endpoint is under 0 ps or a pin is over Liberty's slew or capacitance limit; it then repairs slew and capacitance to 90% of the limits, and hold with a 10 ps margin. The port paths into scan flops' D pins are repaired only from inputs with at least 200 ps of functional setup on that database, and from the resets and ``rate_ack``, which the functional modes bound only by an 800 ps maximum delay. The final report and GDS are then written again from the result.
   * - functional check
     - flow SDC
     - On the final extraction, the flow fails if the ECO took from the worst functional setup or hold slack and left it under the flow's 10 ps margin.

Functional hold repaired with 10 ps came out of routing at +4.0 ps in ``route-2``, and the shift-mode repair keeps the same margin. The port paths into D pins get passes of their own because many carry functional inputs whose setup the shift SDC cannot see. In one pass with a 15 ps margin on every path, a trial inserted 6,844 buffers and took 29.8 ps of functional setup from the paths of ``sched_ready``. In ``route-4`` the port paths into the receive registers' D pins, repaired with 10 ps on placement estimates, came out of routing at -12.5 ps at FF: the scan legs to the channel roots were 17 to 25 ps slower than in ``route-3``. Those inputs have 440 ps or more of functional setup at SS, so the tree stage gives their paths 30 ps, and the ECO, which reads their functional room on the routed database, repairs what routing leaves. Inputs with less room, such as ``sched_ready``, keep 10 ps in the tree stage and no delay cell from the ECO; the functional setup repair after the shift passes makes good what their delay cells took (in ``route-5``'s first start, 32.9 ps from ``sched_ready``'s paths, leaving 6.5 ps). The resets and ``rate_ack`` reach only synchronizers and have no clock budget there (in ``route-3``, ``core_rst_n`` into the core reset synchronizer was the one shift hold miss left). The functional check's first bound, 5 ps on the drop alone, stopped the first start of ``route-4``, where the port-path pass took 28.8 ps from ``sched_ready``'s paths and left 10.8 ps (``runs/cts-6.rst``).

Every session that reads extracted parasitics reads them before the SDC, whose port budgets are taken from the clock arrivals: read the other way round, as the ECO did up to ``route-4``, the ports were timed from the register whose arrival is nearest the mean without wires. On ``route-4``'s database that put 951 port paths at up to -23.6 ps in the ECO's view, where sign-off saw 288 at up to -12.5 ps.

The ECO places its new buffers and resized cells while every other cell stays locked. The nets of the new, resized and moved cells and of every cell that abuts them then lose their wires and are routed again, because a new cell can take the access points of a neighbour's pin. On ``route-2``, where only the changed nets were routed again, the ECO inserted 410 buffers and detailed routing stopped at DRT-1231, a pin without an access point on a net that the ECO had not touched. If detailed routing still reports a pin without an access point, the nets of that pin's cell lose their wires, get a new global route and are routed again, with at most three runs of detailed routing in all. A round whose detailed routing does not end with no violation writes nothing: the database from before it goes on to the final report and to sign-off, and ``eco_kept.txt`` among the flow's reports names the round and the cause. In ``route-5`` the first such retry, without the new global route, stayed at 1,953 violations for 60 passes (``runs/route-5.rst``).

A round repairs nothing on a database without a miss. In ``route-5`` the ECO's view and sign-off's slack check gave the same worst shift hold on the routed database, +3.3 ps at FF, and that database passed sign-off's slack and electrical checks; the ECO still padded the 267 endpoints under its 10 ps margin and re-routed 1,216 nets, and its routing then met DRT-1231 and did not converge.

Verification
------------

The slot protocol was model-checked before the RTL of the units that carry it (:doc:`model_check`). A Python reference model gives every response, data flit and counter from a stimulus, and its vectors are replayed by the testbench. The self-checking testbench was written from :doc:`interface`, not from the RTL. Its runs cover the sustained workload, latency at both rates, symbol errors and poison, stalls and credits, each reset alone in mid-traffic with a transfer in its first cycle after, a configuration change and rate switches. The review findings and the test or run that covers each are in :doc:`design_review`.
