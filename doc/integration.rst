Integration notes
=================

The read response aligner is delivered as a hard macro of 206.55 by 137.70 um (28,441.9 um2), with 2,183 signal pins on its north, south and west edges and its supply on M9 straps. Its protocols are defined in :doc:`interface`. This chapter gives what the chip around it must provide, and the views that describe it.

Pins
----

Pins on the north and south edges are on M5 and pins on the west edge are on M4. Each pin is 0.024 um wide and 0.084 um deep, and pins are at least 0.096 um apart, centre to centre. The east edge has no pins. Each group in the table below has a region of its own on its edge. The DFI ports, the flit output and the two clock groups lie in the order listed, each bus from bit 0 upwards. Within the other regions the pin placer chooses the order, so their positions must be taken from the LEF view. The spans are the pin centres in ``route-2``, measured along the edge from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 12 50 16 22

   * - edge, layer
     - pins
     - span (um)
     - order
   * - south, M5
     - ``dfi0_rddata[319:0]``, ``dfi0_rddata_valid[7:0]``, ``dfi0_rdtag_valid``, ``dfi0_rdtag_slot[4:0]``
     - 11.92 to 43.88
     - as listed, west to east
   * - south, M5
     - the same for ``dfi1``
     - 61.93 to 93.90
     - as listed, west to east
   * - south, M5
     - the same for ``dfi2``
     - 111.95 to 143.92
     - as listed, west to east
   * - south, M5
     - the same for ``dfi3``
     - 161.96 to 193.93
     - as listed, west to east
   * - north, M5
     - ``req_valid``, ``req_ready``, ``req_hdr[95:0]``, ``sched_valid``, ``sched_ready``, ``sched_sub[1:0]``, ``sched_slot[4:0]``, ``sched_addr[45:0]``, ``sched_flush``, ``sched_flush_done``
     - 15.08 to 68.94
     - set by the pin placer
   * - north, M5
     - ``crd_rtn_valid``, ``crd_rtn_num[2:0]``
     - 69.04 to 69.32
     - set by the pin placer
   * - north, M5
     - ``flit_valid``, ``flit_ready``, ``flit_data[543:0]``
     - 112.43 to 164.75
     - as listed, west to east
   * - west, M4
     - ``mema_clk``, ``memb_clk``, ``mem_rst_n``, ``scan_clk``
     - 15.85 to 16.14
     - as listed, south to north
   * - west, M4
     - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 18.25 to 42.16
     - set by the pin placer
   * - west, M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[47:0]``, ``ring_out_valid``, ``ring_out_data[47:0]``, ``rate_sel``, ``rate_ack``
     - 76.43 to 86.12
     - set by the pin placer
   * - west, M4
     - ``core_clk``, ``core_rst_n``
     - 111.66 to 111.76
     - as listed, south to north

Signals are routed on M2 to M7 inside the block. The LEF obstructs M1 to M9 over the whole outline except a strip 2.93 um wide along the east edge (views of ``route-1``), so the chip must not route over the block on those layers.

Clocks and rate switch
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 46

   * - clock
     - frequency
     - source
     - reaches
   * - ``core_clk``
     - 1,125 MHz
     - link PLL
     - the core, the link ports, the scheduler hand-off and the flit output
   * - ``mema_clk``
     - 800 MHz
     - memory PLL
     - both channels through their clock muxes at DDR5-6400
   * - ``memb_clk``
     - 600 MHz
     - memory PLL
     - both channels through their clock muxes at DDR5-4800
   * - ``ring_clk``
     - 250 MHz
     - asynchronous to all others
     - the ring node and the rate handshake
   * - ``scan_clk``
     - 100 MHz
     - tester
     - every clock root in scan shift

Every clock must run while any reset is asserted, because every register has a synchronous reset or none. Both memory clocks must run at all times. Each channel has a glitch-free clock mux that passes one of them. Its select is synchronized on each raw clock, the running leg stops at its own clock's falling edge, and the other leg starts only after the first has stopped, so a switch needs both clocks. The legs have no reset and settle within a few cycles once both clocks run. Every high and low phase at a mux output is at least 625 ps. The PHY must launch DFI data and tags on the source clock that ``rate_ack`` names, never on a clock taken from inside the block.

A write to the ``RATE`` register over the ring switches the rate in this sequence:

1. The core is drained. ``req_ready`` falls, no slot is allocated, and the core reports itself drained once every slot is free, no hand-off or flush is pending and the last flit has been taken.
2. ``rate_sel`` takes the new rate (0 for DDR5-6400, 1 for DDR5-4800). The PHY and the scheduler change their rate and then drive ``rate_ack`` to the same value. They must change rate only between these two events. A core or memory reset after the core has reported itself drained does not stop the switch, so ``rate_sel`` can change while the scheduler answers the flush that the reset starts.
3. Once ``rate_ack``, synchronized on ``ring_clk``, equals ``rate_sel``, the new rate is in force and both muxes switch to its clock. The sequence waits until both muxes report the new leg.
4. The drain is released.

``rate_sel`` is a level launched on ``ring_clk``, and ``rate_ack`` is asynchronous. At power-up, with ``ring_rst_n`` and ``mem_rst_n`` asserted together, the rate is DDR5-6400 and ``rate_sel`` is 0, so the PHY must start at DDR5-6400 with ``rate_ack`` low. A ring reset alone returns ``rate_sel`` to the rate in force. If it comes during a switch, the PHY and the scheduler must follow ``rate_sel`` back and answer on ``rate_ack`` before the drain is released.

Port budgets
------------

Every port budget counts from the mean arrival of its clock at the block's registers, not from the clock pin, and assumes a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load. The SDC and Liberty views state the same budgets against the clock pins, with the block's insertion delay included. The figures are given in :doc:`constraints`, Port budgets. Each mode times the ports on these clocks:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - ``ddr6400``
     - ``ddr4800``
     - ``shift``
   * - ``req_*``, ``sched_*``, ``flit_*``, ``crd_*``
     - ``core_clk``
     - ``core_clk``
     - ``scan_clk``
   * - ``dfi*_rddata*``, ``dfi*_rdtag*``
     - ``mema_clk``
     - ``memb_clk``
     - ``scan_clk``
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - ``ring_clk``
     - ``scan_clk``
   * - ``core_rst_n``, ``mem_rst_n``, ``ring_rst_n``, ``rate_ack``, ``rate_sel``, ``scan_out[15:0]``
     - asynchronous
     - asynchronous
     - ``scan_clk``
   * - ``scan_in[15:0]``
     - held at 0
     - held at 0
     - ``scan_clk``
   * - ``scan_mode``, ``scan_en``
     - held at 0
     - held at 0
     - held at 1

In the functional modes the chip must therefore hold ``scan_mode``, ``scan_en`` and ``scan_in`` low. The asynchronous ports are bounded only inside the block, as :doc:`constraints` describes under Crossings and asynchronous inputs.

Resets and flush
----------------

The three resets are asynchronous and active low, and each may be asserted alone. Each must stay asserted for at least eight ``ring_clk`` cycles (32 ns), with every clock running. At power-up all three are asserted together, which also sets the rate to DDR5-6400. A credit or ring packet in the first cycle after its reset is released is kept. The effect of each reset on the block is given in :doc:`interface`, Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - what the neighbours must do
   * - ``core_rst_n``
     - The link keeps ``crd_rtn_valid`` low while the reset is asserted and returns its initial credits after it. The scheduler answers the flush that the reset starts.
   * - ``mem_rst_n``
     - The scheduler answers the flush that the reset starts. DFI data and tags that arrive during the reset or the flush are dropped.
   * - ``ring_rst_n``
     - The ring keeps ``ring_in_valid`` low while the reset is asserted. The PHY and the scheduler follow ``rate_sel`` as described above.

A reset of the core or of the memory side makes the block raise ``sched_flush``. The scheduler must then accept and discard any hand-off still offered, drop every slot that it holds, stop issuing, and raise ``sched_flush_done`` only once the DFI data of every read that it had issued has returned. The block lowers ``sched_flush`` and the scheduler then lowers ``sched_flush_done``. The exact rules, including when an answer counts, are in :doc:`interface`, Flush.

Scan
----

The block has 16 scan chains, each within one clock tree. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. With ``scan_mode`` at 1 every clock root passes ``scan_clk``, and with ``scan_en`` at 1 the chains shift at 100 MHz. ``scan_mode`` switches each root through a plain AND-OR cell, so it is static. It must change only while the resets are asserted, and the block must be reset after leaving test mode. The kit's scan flop has only an inverted output, so a chain of odd length inverts its data. The twelve registers on the raw memory clocks inside the clock muxes are not scanned.

.. list-table::
   :header-rows: 1

   * - chains
     - clock tree
     - flops per chain in ``route-3`` (release 1.0)
   * - 0 to 2
     - channel 0 (``u_clock_mux0``)
     - 872, 872, 872
   * - 3 to 5
     - channel 1 (``u_clock_mux1``)
     - 872, 872, 872
   * - 6 to 14
     - core (``u_core_clock_root``)
     - 1,032 (chains 6 to 13), 1,029 (chain 14)
   * - 15
     - ring (``u_ring_clock_root``)
     - 346

The chains are stitched again on every run of the flow, and the tester must take the lengths from the stitch report of the released database.

Power
-----

The supply pins are VDD and VSS straps on M9, 1.6 um wide, running north to south from y = 2.15 um to y = 135.55 um. Each net has a strap every 10.8 um, 18 for VDD from x = 9.62 um and 19 for VSS from x = 7.62 um (the left edges of the first straps). Each VDD strap has a VSS strap 0.4 um west of it, and the last VSS strap, at x = 202.02 um, has none beside it. The straps end at the core boundary, inside the die, so the chip must feed them from above, along their length.

The specification limits the static drop to 2.5% of the supply (17.5 mV at 0.7 V) on each rail. Sign-off measures it with ideal supplies on the whole length of every M9 strap, so the straps are the feed points and the whole 2.5% is the block's own share. The drop of the chip's grid down to the straps is not part of it and must be budgeted by the chip. The block drew 201 mW at the typical corner and sign-off's workload in ``signoff-2``, about 290 mA.

Views
-----

``make views`` writes the views of the final database into ``build/views`` and then checks them. It does not run the flow, so ``make final`` must have made the database first. A view is rebuilt only when its database, script, configuration or constraints have changed. ``make signoff`` writes and checks the views as well. ``VIEWS_STAGE`` names an earlier database for a trial, whose parasitics are then estimated from placement and which has no GDS.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - file
     - content
     - made by
   * - ``rra.gds``
     - the final layout
     - a copy of the final stage's GDS
   * - ``rra.lef``
     - abstract with pins, outline and obstructions over every layer in use
     - one session on the final database, with the two netlists
   * - ``rra.v``
     - final netlist without physical-only cells
     - the same session
   * - ``rra_power.v``
     - final netlist with supply pins, taps, fill and decap included
     - the same session
   * - ``rra_slow.spef``, ``rra_fast.spef``
     - parasitics extracted with the platform's rules
     - one session per corner
   * - ``rra_ddr6400.sdc``, ``rra_ddr4800.sdc``, ``rra_shift.sdc``
     - each mode's constraints as read on the final layout, with port delays resolved against a register clock pin
     - one session per mode, with the slow parasitics
   * - ``rra_MODE_slow.lib``, ``rra_MODE_fast.lib``
     - timing model of each mode at each corner (cell ``rra``)
     - one session per mode and corner

Each timing model is written in an OpenROAD session of its own, with only that corner's Liberty and SPEF loaded, because with several corners in one session the fast model takes the slow clock-to-output delays. The constraints that a model is written from leave out ``set_driving_cell``, because the model would otherwise add the driver's delay to every arc, that of the clock port included. The chip times its own drivers at the pins.

After writing, ``make views`` checks that every view is present and not empty, that the LEF and every model have the same pins, that each SPEF names ``rra`` and has nets, that no model was written with a driving cell, and that each mode's shortest clock-to-output delay at the fast corner is at most 0.9 times that at the slow corner. ``make views_check_bad_input`` writes one fast model with both corners loaded and shows that the check fails on it.

Known estimates and weaknesses
------------------------------

* The register files have a typical-only Liberty view, with one table for every corner. Every Liberty view of the block, every slack through a register-file pin, and the block's power and IR drop are therefore estimates. The SDC derates the register files' delays by 10%, against 5% for the cells.
* ASAP7 has one set of extraction rules, so the slow and fast SPEF hold the same parasitics and differ only in their date.
* The IR drop is analysed statically only, and the power comes from the activity of a simulation without cell delays, so glitch power is left out.
* The four crossings from the clock muxes' leg state to the ring node are not seen by sign-off's crossings check, because the mode SDCs hold the mux enables constant. They are covered only by the rate-switch simulation (``make rate_switch``).
* Scan capture, with ``scan_mode`` at 1 and ``scan_en`` at 0, is neither timed by a sign-off mode nor simulated. Only the shift is.
* The kit has no LVS deck, so sign-off traces the GDS's metal and vias to the cells' pins without extracting devices. Sign-off's DRC deck runs on sampled windows of the die, 59 of 294 in each draw. The release database passed two draws (``signoff-3`` and ``--seed 2``).
* In the release database (``route-3``) two clock leaves spread across the register files gave up to 128.08 ps of clock-pin slew at the typical corner against 60 ps (43 pins), the first flop of the core reset synchronizer missed shift-mode hold from ``core_rst_n`` by 16.3 ps at the fast corner, and channel 0's tree had 81.0 ps of skew in shift at the slow corner against 80 ps. The closure run ``route-4``, later than the release, meets all three, but misses shift-mode hold at the fast corner by up to 12.5 ps on 288 port paths into scan flops' D pins of the receive registers (``dfi*`` inputs), and by 4.1 ps on 14 of them at the typical corner. In shift those pins are not observed (:doc:`constraints`, Shift mode). The miss stands open in the sign-off's pending list.
* No timing check ends at the enable pins of the clock muxes' merge cells, because the mode SDCs hold them constant. The pulse at a mux output during a switch with real cell delays is therefore not checked. The 200-switch simulation on the routed netlist runs at zero delay.
