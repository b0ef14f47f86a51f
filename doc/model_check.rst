Model check of the slot protocol
================================

The slot protocol is checked by two Murphi models in ``model/``. ``slot_protocol.m`` is a message model of a slot's whole life, from the MemRd header to the delivered line, with the scheduler's flush, the drain for a rate switch or a configuration change, and resets of the core, the memory side and the ring at any time. ``return_pipeline.m`` follows the core side cycle by cycle, from a completion that reaches the core to the data flit, with every table that the pipeline reads and writes. Both are checked with Rumur, and ``make model`` runs them through ``model/run.sh``.

Message model
-------------

The model holds a host, the request unit, the scheduler, the DFI return path of each subchannel, the core's return side and the ring's sequencer. Every step of the protocol is a separate rule, so any interleaving of the units is explored. A rule finding a message or a slot in a state that it does not expect raises an error.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - contents
   * - host and link
     - MemRd requests, each with a tag and an address, one header waiting at ``req_valid``, credit returns of 1 up to the credits the host holds
   * - request unit
     - free lists, tag table, the hand-off register, drain and flush gating
   * - scheduler
     - the slots it holds, reads issued in any order, the flush (takes and drops an offered hand-off, drops held slots, answers only when no issued read is left)
   * - DFI return
     - the reads in flight in issue order, the receive port's tag FIFO, landing entries, the completion queue with its write pointer, the synchronized copy and the core's read pointer
   * - core return side
     - the arbiter (any ready head or any slot completed by a memory reset), lanes and line buffers, the packer, credits
   * - ring
     - drain request and idle, ``rate_sel``, ``rate_ack``, mux select and mux source, the interleave in force
   * - resets
     - core reset, memory reset with its detection in the core, ring reset

Synchronizers are modelled as an unbounded delay. The completion pointer moves one step at a time toward the write pointer, which is what a Gray pointer shows at the core.

Each slot carries the place that owns it (free, allocated, scheduled, issued, completed, poisoned, granted) and the request that owns it. The data of a read is the identity of its address, so a landing entry shows which address it holds. The host checks every line against the request with that tag.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - check
   * - ownership
     - an allocated slot is in the hand-off register, a scheduled slot is held by the scheduler, and a free slot is neither held nor in flight once allocation is allowed. No two slots belong to one request. The tag-table entry read by a lane belongs to the slot's current request.
   * - data
     - a line that is not poisoned carries its own address's data. A poisoned line is answered only to a request that was outstanding at a memory reset.
   * - order
     - each burst pops the tag of the same slot that the scheduler issued. A landing write goes only to an issued slot, and a queue head is always a completed slot.
   * - once only
     - a line is delivered only to a waiting request.
   * - resources
     - no overflow of the credit counter, the tag FIFO or the completion queue, and credits, lines and host credits add up to the total.
   * - drain
     - the PHY rate and the clock muxes change only with no read held or in flight. The configuration changes only while the core is drained. Idle is reported only while the core drains.
   * - progress
     - from every reachable state a state is reachable where no request waits, every slot is free, no flush runs and the ring is idle (Rumur ``liveness``).

Size and what is left out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model has two subchannels of two slots each, two host tags, two addresses, one credit, one line buffer and one lane. With interleave 0 both addresses fall on subchannel 0, and with interleave 1 they fall on different subchannels, so a configuration change moves requests between subchannels and two addresses meet on one subchannel's slots. Completion pointers count to four, one bit wider than the two-entry queue, as the 6-bit pointer is for 32 entries. Both channels share one clock mux.

At most two resets of any kind occur in a run. Two are enough for every sequence found below, and three took the model past five minutes. A ring reset is modelled only while a drain or a switch runs. With two credits, two line buffers and two lanes the model also ran past five minutes, so the message model keeps one line in the core at a time and the cycle model covers credits, line buffers and lanes.

The model leaves out beat phases and the two halves of a write (one landing write per burst), correction, CRC, the flit format, the link's own credit limit beyond the counter, the two-header input buffer, the interleave granularity, ring packets and counters, and all timing. An empty completion queue has its pointers renamed to zero, since only their distance matters. Free lists hand out any free slot, which covers first-in first-out lists.

Cycle model
-----------

``return_pipeline.m`` has one rule, the core clock. Each firing takes the inputs of one cycle (a completion published on either subchannel, 0 to 3 credits returned, ``flit_ready``) and computes every register from the previous cycle's values.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - stage
     - model
   * - completion
     - a free slot is allocated and completed in one step, then passes two synchronizer stages into the subchannel's ready queue
   * - head
     - loaded from the ready queue when empty, with the age order of the two heads (lower subchannel first when both become ready together)
   * - pick
     - the oldest ready head, at most one a cycle, only with a credit and a free line buffer, to the next lane in turn
   * - lane
     - half A read at pick + 1, half B and the tag-table entry at pick + 2, where the slot returns to the free list, line corrected at pick + 4
   * - packer
     - line buffers reserved at the pick, freed when the data flit enters the flit register. With no announced line waiting, a header announces every corrected line, up to four. Data flits follow in header order.
   * - output
     - one flit register on ``flit_valid``/``flit_ready``, and the host returns a credit for each data flit

The checks are at most one tag-table read a cycle (DR-1), at most one landing read a cycle per lane, no line buffer taken twice, no slot rewritten before its tag-table and landing reads, headers announcing only corrected lines, data flits in header order, credits conserved, and, from every state, a reachable state with every line sent.

The cycle model has two subchannels of two slots, two lanes, two line buffers and three credits, so that both the credit check and the line-buffer check can hold a grant back. Latency, data values, poison, the CRC and a memory or core reset are left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``slot_protocol``
     - 2,194,248
     - 10,662,592
     - 125 s
     - no error found
   * - ``return_pipeline``
     - 441,932
     - 4,681,088
     - 69 s
     - no error found

Both ran with four threads, Rumur 2025.02.02, its default heuristic symmetry reduction (tags, slots and line buffers are scalarsets) and deadlock detection off, since the liveness property takes its place. Each check was also seen to fail on a copy with a deliberate fault: the request unit allocating during a flush (``slot_protocol``, ownership invariant) and lanes not taken in turn (``return_pipeline``, lane overrun).

Counterexamples
---------------

The protocol as first written failed in eight ways. Each is fixed in the model, and each must become a testbench case. The steps are the rules in Rumur's trace, found again with the final model and the fix removed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 30 28

   * - id
     - trace
     - fix
     - testbench case
   * - MC-1
     - A memory reset clears the completion write pointer while the core's read pointer stands at 1. The synchronized pointer steps from 1 to 0 through 2 and 3, and the core takes a queue word that holds no completion (17 steps). In RTL the word holds an old slot number, which is granted a second time.
     - The write pointer is kept through a memory reset. The core takes no head from the detection of a reset until ``sched_flush`` falls, and then sets its read pointer to the settled write pointer.
     - memory reset with completions in the queue and the link stalled
   * - MC-2
     - A ring reset arrives after ``rate_sel`` has moved. The drain is released, traffic resumes, and the PHY then changes rate with a read in flight (14 steps).
     - ``rate_sel`` returns to the mux select, and the drain is held until ``rate_ack`` and both muxes agree with it.
     - ring reset at each step of a rate switch, traffic waiting
   * - MC-3
     - After a memory reset the core lowers ``sched_flush`` while a receive port still drops. A new read's tag and burst are both dropped, and the slot is never completed (liveness fails after 24 steps).
     - A port leaves drop mode only while ``sched_flush`` and ``sched_flush_done`` are both high, and the core lowers ``sched_flush`` only after every port has left it.
     - memory reset, then a MemRd in the first cycle that allocation is allowed
   * - MC-4
     - A core reset lands between ``sched_flush`` falling and ``sched_flush_done`` falling. The new flush takes the old ``sched_flush_done`` as its answer, a port leaves drop, and a read issued before the reset returns with no tag (21 steps).
     - An answer counts only once ``sched_flush_done`` has been seen low while ``sched_flush`` was high after the reset. A stale answer makes the core lower ``sched_flush`` until it falls.
     - core reset in each cycle of the flush handshake
   * - MC-5
     - A second memory reset comes after the core took the first and before the flush ends. The core sees it only after allocation has resumed, poisons a slot whose read is in flight, and the burst lands in it (16 steps).
     - The channel side keeps a flag from the memory reset until the core has taken it, and the ports stay in drop mode while it is set.
     - two memory resets, the second during the flush
   * - MC-6
     - A ring reset ends a drain before the core raised idle. The core raises it after the ring has gone idle, then samples the request low and allocates, and a new drain takes the stale idle (7 steps). The rate then changes with a read in flight.
     - Idle falls in the cycle that the core samples the drain request low, and rises only while the core drains.
     - ring reset during a drain, then a new rate switch
   * - MC-7
     - A core reset in mid-traffic frees every slot while the scheduler still holds a read. A drain finds every slot free and reports idle, and the rate changes with the read in flight (9 steps).
     - Idle also needs the flush handshake finished.
     - core reset in mid-traffic with a rate switch requested
   * - MC-8
     - A core reset during a drain clears the core's drain state. The core takes traffic again while the ring switches the rate (15 steps).
     - The core leaves reset drained and takes traffic only after it has sampled the drain request low. The core applies a configuration only while drained, by its own acknowledge.
     - core reset during a rate switch and during a configuration change

The cycle model found no counterexample.

Decisions the specification must state
--------------------------------------

The models rest on the following choices, which the specification must state with the fixes above.

* A memory reset completes as poisoned every slot that is allocated and not yet granted, whether it waits in the hand-off register, the scheduler, the DFI or the completion queue. The core keeps an outstanding bit per slot, set at allocation and cleared at the grant, to find them. Each poisoned line needs a credit, a line buffer and a lane like any other line.
* A line already granted when the core detects a memory reset is delivered with its landed data.
* ``sched_flush_done`` is raised only when no hand-off is offered, so the hand-off register is empty when the flush ends.
* The model lets a port leave drop mode by a handshake (MC-3, MC-5). :doc:`interface` instead lets the ports drop until eight core cycles after ``sched_flush`` falls and resumes allocation then, which meets the same order by timing. That holds only if eight core cycles (7.1 ns) exceed the ports' synchronizer delay at the slower rate (three cycles of 600 MHz, 5.0 ns) and the core's detection of a memory reset. The specification must give this margin, or use the handshake.
* A slot returns to the free list at pick + 2, when the tag-table entry and half B are out. Its reads were issued at pick + 1, so a slot rewritten in the next cycle is safe with one cycle to spare.
* A head register loads the cycle after its head was picked, with no bypass. One subchannel alone therefore gets at most one grant every two cycles, and the sustained rate of one line per cycle needs two subchannels with ready heads.
* A line buffer freed by a data flit can be granted in the next cycle, not the same one.
* A header flit is assembled only when every line announced by the previous header has its data flit in the flit register or sent.
* The credit counter must count to the link's full credit total, which the link never exceeds.

Running
-------

``make model`` calls ``model/run.sh``, which needs the Rumur and GCC packages. It generates each verifier under ``build/model/``, compiles it with ``gcc -O2 -mcx16 -pthread``, and runs it with four threads and a 300 s limit (``MODEL_THREADS``, ``MODEL_TIME_LIMIT``). It fails when a tool is missing, a step fails, a run times out, or a log lacks Rumur's "No error found" and its state count. Each model's log is kept beside its verifier. The checks are not part of CI.
