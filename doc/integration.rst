Integration notes
=================

The block is delivered as a hard macro with the views that ``make views`` writes: GDS, an abstract LEF, a Liberty timing model for each mode at the slow and the fast corner, the final netlist, SPEF for each corner and the SDC of each mode. This chapter lists what the chip around it must provide.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - notes
   * - ``core_clk``
     - link PLL, 1,125 MHz
     - the link, the scheduler hand-off and the flit output are timed to it
   * - ``mema_clk``, ``memb_clk``
     - memory PLL, 800 and 600 MHz
     - both run at all times. The PHY launches DFI data and tags on the source that ``rate_ack`` names, not on a clock taken from inside the block.
   * - ``ring_clk``
     - 250 MHz, asynchronous to all
     - register ring
   * - ``scan_clk``
     - tester, 100 MHz
     - shift only

Every clock must run while any reset is asserted, because every register has a synchronous reset or none. The clock muxes converge within a few cycles of both memory clocks running.

Resets
------

The three resets are asynchronous and active low, and each must stay asserted for at least eight ``ring_clk`` cycles. At power-up all three are asserted together, which also sets the rate to DDR5-6400. After ``core_rst_n`` the link must return its initial response credits, and after any reset of the core or the memory side the scheduler must answer the flush as :doc:`interface` describes. Credits and ring packets must be idle while their reset is asserted. A credit or packet in the first cycle after the reset is kept.

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - neighbour
     - obligations
   * - transaction layer
     - MemRd headers only, unique tags per LD-ID as CXL requires
   * - link
     - response credits, one per line, at most 255 outstanding; ``flit_ready`` may fall at any time
   * - DRAM scheduler
     - accepts hand-offs, gives each read's slot tag on the DFI side in an earlier memory cycle than its burst, returns bursts in tag order, runs the flush, and changes rate only between ``rate_sel`` and ``rate_ack``
   * - PHY
     - sixteen beats a burst in consecutive phases, at the rate that ``rate_ack`` states
   * - register ring
     - node address 5, four ``ring_clk`` stages of pass-through latency

Pins and power
--------------

DFI pins are on the south edge in subchannel order, subchannel 0 at the west, each port's tags beside it. MemRd, scheduler, flit and credit pins are on the north edge. Ring, rate, clock, reset and scan pins are on the west edge. Signals use M1 to M7. The supply pins are the M8 and M9 mesh, and the static IR drop inside the block stays within the part of the 2.5% budget that the block level is given, so the chip grid above it must stay within the rest.

Views
-----

``make views`` writes the views of the final database into ``build/views``. ``VIEWS_STAGE`` names an earlier database for a trial, whose parasitics are then estimated from placement and which has no GDS.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``rra.gds``
     - the final layout
   * - ``rra.lef``
     - abstract with pins, outline and obstructions over every layer in use
   * - ``rra.v``
     - final netlist without physical-only cells
   * - ``rra_power.v``
     - final netlist with supply pins, taps, fill and decap included
   * - ``rra_slow.spef``, ``rra_fast.spef``
     - parasitics extracted with the platform's rules. ASAP7 has one rule set, so the two files differ only in their date.
   * - ``rra_ddr6400.sdc``, ``rra_ddr4800.sdc``, ``rra_shift.sdc``
     - each mode's constraints as read on the final layout, with port delays resolved against a register clock pin
   * - ``rra_MODE_slow.lib``, ``rra_MODE_fast.lib``
     - timing model of each mode at each corner (cell ``rra``)

Each timing model is written in an OpenROAD session of its own, with only that corner's Liberty and SPEF loaded, because with several corners in one session the fast model takes the slow clock-to-output delays. The constraints that a model is written from leave out ``set_driving_cell``, because the model would otherwise add the driver's delay to every arc, that of the clock port included. The chip times its own drivers at the pins.

After writing, ``make views`` checks that every view is present and not empty, that the LEF and every model have the same pins, that each SPEF names ``rra`` and has nets, that no model was written with a driving cell, and that each mode's shortest clock-to-output delay at the fast corner is at most 0.9 times that at the slow corner. ``make views_check_bad_input`` writes one fast model with both corners loaded and shows that the check fails on it.
