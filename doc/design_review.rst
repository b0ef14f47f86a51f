Design review
=============

Faults found in the plan before design work, in a second round that worked cases through it, and later while writing the specification and the models. Each row gives the failing case, its severity, the fix, and the test or run that covers it. Bench runs are named by their ``+test`` argument; flow runs by their record in ``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two heads ready in one core cycle with both lanes idle are both picked, and the single-port tag table gives one response the other's tag and LD-ID. With credits returned in pairs the lanes stay in step and every pair collides.
     - serious
     - At most one grant per core cycle, lanes in turn. The tag table reads a registered global slot one edge after the pick.
     - ``collide``, and an assertion of at most one tag-table read per cycle
   * - DR-2
     - A line with two bad symbols in one beat had its header flit sent before the uncorrectable flag existed, and a 68-byte data flit has no field for poison.
     - serious
     - Poison is a bit of the response header, and a header flit announces only corrected lines. The packer holds the lines until their data flits leave.
     - ``errors``, ``reference``, ``workload``
   * - DR-3
     - A slot completed by a memory reset was reused while the scheduler still held its old read, which then returned another address's data under the new tag.
     - serious
     - After a reset of the core or the memory side no slot is allocated until ``sched_flush`` is answered. Receive ports drop DFI traffic until then.
     - ``mem_reset``, ``core_reset``
   * - DR-4
     - A credit returned in the first cycle after the core reset went into a counter still held in reset, and no line was ever granted.
     - serious
     - Credits and ring packets pass unreset stages before any reset logic.
     - ``core_reset``, ``ring_reset``
   * - DR-5
     - An interleave written over the ring after the resets never reached the core, so requests left on the wrong subchannel.
     - serious
     - Configuration crosses by request and acknowledge and is applied while drained.
     - ``config``
   * - DR-6
     - Falling-edge flops at the end of a chain shift two places in one clock, and a chain of L flops empties in L - 1 cycles.
     - serious
     - Falling-edge flops stand at the head of each chain.
     - scan shift simulation of the routed netlist, ``make scan``, passed on the release database (``runs/route-3.rst``)
   * - DR-7
     - The core band could not hold the tag table, the packer's line buffers and the lanes.
     - serious
     - Line buffers counted in the area, core band about 36 um, core about 180 x 120 um at 56%.
     - area by module at the trial synthesis, CI floorplan check
   * - DR-8
     - A 0.8 ns ``set_max_delay`` on the Gray pointers does not bound their bit-to-bit skew once clock skew is added.
     - minor
     - 0.64 ns on pointer paths, each pointer's synchronizers placed together.
     - ``make check_gray_skew`` on the routed database at the slow and fast corners, 92.1 ps at most on the release database (``runs/route-3.rst``), and its bad input
   * - DR-9
     - With 5-bit completion pointers a full queue of 32 reads as empty, and the subchannel deadlocks.
     - minor
     - 6-bit Gray pointers.
     - ``stalls``
   * - DR-10
     - The macros obstruct M4 too, so M6 is the only horizontal layer over the landing band.
     - minor
     - Outer columns' read buses turn in the core band or run on M6.
     - congestion by layer at global route of the release run: no overflow, M6 at 24.3% (``runs/route-3.rst``)
   * - DR-11
     - A slow pointer path can push the first synchronizer sample past the fourth memory edge.
     - minor
     - The reference edge is stated, the pointer path is kept short.
     - ``latency``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - With the link idle, one subchannel returns four lines back to back. If a header flit waits for every granted line, the first line waits about 18 core cycles against a bound of 11.
     - serious
     - A header flit announces the lines already corrected whenever the output is free, without waiting for granted ones.
     - ``latency`` with four lines back to back on one subchannel
   * - R2-2
     - A hand-off still offered when the memory side is reset survives the flush, is accepted later, and returns data of the old address under a reused slot.
     - serious
     - No slot is allocated from the reset until the flush ends, and the scheduler must accept and discard any offer while ``sched_flush`` is high.
     - ``mem_reset`` with an offer pending at the reset
   * - R2-3
     - A rate switch changed the capture clock with no agreement from the PHY and scheduler, so tags and half bursts launched at the old rate were missed.
     - serious
     - ``rate_sel`` goes out and ``rate_ack`` comes back before the muxes switch.
     - ``rate``, with DFI driven from the source clock that ``rate_ack`` names
   * - R2-4
     - A reset released inside the synchronizer's setup window takes an extra edge, so a credit in the first cycle after can still reach a counter in reset.
     - serious
     - Three unreset stages, one more than the synchronizer, and credits and ring packets idle while their reset is asserted.
     - ``core_reset``, ``ring_reset``
   * - R2-5
     - A MemRd is taken while its subchannel's free list is empty and waits for a slot when an ``INTERLEAVE`` write starts the drain. Had its subchannel been decoded when it was taken, the drain, which waits only for slots, would apply the new interleave and the header would then read a location that belongs to another host address under it.
     - serious
     - None needed. The subchannel is decoded from the held line address when the slot is allocated, and the drain allocates no slot, so the waiting header is decoded under the new interleave and read from the subchannel that it gives. The interface states this rule.
     - ``config`` with every slot of one subchannel held by the scheduler and one header waiting, across a change in each direction. It passes, and it fails on a copy of the request unit that decodes the subchannel when the header is taken.

Specification findings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - With one decode lane the block returns at most half a line per core cycle, below the 800 lines per thousand cycles of the sustained target.
     - serious
     - ``DECODE_LANES`` is 2.
     - ``workload``
   * - S-2
     - ``req_ready`` that depends on the header's subchannel is a path from an input port to an output port, 89 ps after both 400 ps budgets.
     - serious
     - The header is registered first, and ``req_ready`` comes from a register.
     - port budgets in the whole sign-off run of the release (``runs/signoff-3.rst``)
   * - S-3
     - A memory reset that resets a completion queue's write pointer makes it jump by more than one Gray step, and the core can read a torn pointer before it sees the reset, granting a slot that never completed.
     - serious
     - Write pointers are reset by the core reset only, and the core's read pointers follow the write pointers until the flush ends.
     - ``mem_reset``
   * - S-4
     - A tag given in the same memory cycle as its burst's first beat would need a bypass around the tag FIFO on the DFI capture path.
     - minor
     - The tag must come in an earlier memory cycle.
     - every bench run's scheduler model
