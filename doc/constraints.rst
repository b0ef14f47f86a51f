Constraints
===========

The block has one SDC for each sign-off mode and one for the flow, all in ps and fF, built from shared files in ``constraints/``. Clocks are defined on their ports and reach the registers through the clock roots and muxes, so no generated clock is needed.

.. list-table::
   :header-rows: 1

   * - file
     - used by
     - contents
   * - ``rra_ddr6400.sdc``
     - sign-off, mode ``ddr6400``
     - functional clocks, both muxes pass ``mema_clk``
   * - ``rra_ddr4800.sdc``
     - sign-off, mode ``ddr4800``
     - functional clocks, both muxes pass ``memb_clk``
   * - ``rra_shift.sdc``
     - sign-off, mode ``shift``
     - ``scan_clk`` through every root, scan enable held
   * - ``rra_flow.sdc``
     - the flow
     - both memory clocks behind the muxes, physically exclusive, scan enable free
   * - ``rra_clocks.tcl``, ``rra_ports.tcl``, ``rra_crossings.tcl``, ``rra_variation.tcl``
     - the SDCs above
     - clocks and uncertainty, port budgets, crossing bounds, derating

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - setup uncertainty (ps)
     - modes
   * - ``core_clk``
     - 888.889
     - 25
     - ``ddr6400``, ``ddr4800``
   * - ``mema_clk``
     - 1,250
     - 35
     - ``ddr6400``, ``ddr4800``, ``shift`` (raw synchronizers only)
   * - ``memb_clk``
     - 1,666.667
     - 45
     - ``ddr6400``, ``ddr4800``, ``shift`` (raw synchronizers only)
   * - ``ring_clk``
     - 4,000
     - 100
     - ``ddr6400``, ``ddr4800``
   * - ``scan_clk``
     - 10,000
     - 100
     - ``shift``

Hold uncertainty is 10 ps on every clock. Both memory clocks exist in both functional modes, because the mux select synchronizers sit on the raw source clocks. The mode picks the rate by case analysis on the enable inputs of the merge cells (``u_clock_mux0/u_merge/u_cell`` and ``u_clock_mux1/u_merge/u_cell``, pins ``A2`` and ``B2``), and ``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0. In ``shift`` both ``scan_mode`` and ``scan_en`` are held at 1, so every root passes ``scan_clk``.

Derating is 5% early and late on cells and nets. The register files have a typical Liberty view only, so their cell delays take 10%.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers (``at_mean_arrival``), as the specification requires, and every port has a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load. A budget is the time taken outside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max / min (ps)
     - output max / min (ps)
   * - ``req_*``
     - ``core_clk``
     - 400 / 0
     - 400 / 0
   * - ``sched_*``, ``flit_*``, ``crd_*``
     - ``core_clk``
     - 356 / 0
     - 356 / 0
   * - ``dfi*_rddata*``
     - ``mema_clk`` in ``ddr6400``, ``memb_clk`` in ``ddr4800``
     - 40% of the period, rounded up (500 or 667) / 30
     -
   * - ``dfi*_rdtag*``
     - ``mema_clk`` in ``ddr6400``, ``memb_clk`` in ``ddr4800``
     - 45% of the period, rounded up (563 or 751) / 0
     -
   * - ``ring_*``
     - ``ring_clk``
     - 2,000 / 0
     - 2,000 / 0
   * - every port in ``shift``
     - ``scan_clk``
     - 4,000 / 0
     - 4,000 / 0

The scheduler hand-off has no budget of its own in the requirements and takes the flit output's 356 ps. The ready outputs take the budget of their interface. In the functional modes the resets, ``rate_ack``, ``rate_sel`` and ``scan_out`` are bounded as asynchronous ports (below), and the other scan ports are held at 0. In ``shift`` the clock ports, ``scan_mode`` and ``scan_en`` take no budget.

Crossings and asynchronous inputs
---------------------------------

Each crossing between asynchronous clocks is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, never by a clock group, so that every crossing path keeps a bound.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - paths
     - bound (ps)
     - reason
   * - completion pointers, channel clocks to the first synchronizer stage in the core
     - 640
     - the 800 ps skew limit less 80 ps of launch skew and 80 ps of capture skew
   * - other channel-to-core and core-to-channel paths
     - 800
     - queue words qualified by the pointer, resets and flush levels through synchronizers
   * - ring to core and core to ring
     - 800
     - drain, configuration and snapshot handshakes, data held while its request or acknowledge is high
   * - ring to the raw memory clocks and back
     - 800
     - mux select into its synchronizers, leg state back to the ring
   * - between the raw memory clocks
     - 800
     - the glitch-free handshake between the two legs of each mux
   * - ``core_rst_n``, ``mem_rst_n``, ``ring_rst_n``, ``rate_ack``
     - 800
     - asynchronous inputs into synchronizers
   * - ``rate_sel``
     - 800
     - a level that the memory clock generator synchronizes
   * - ``scan_out`` in the functional modes
     - 800
     - the chain ends, which only shifting reads

800 ps is the longest ``set_max_delay`` that the specification allows.

Shift mode
----------

In ``shift`` every port is timed against the mean arrival of ``scan_clk`` over all registers. The core tree holds most of the registers and sets that mean. The ring tree reaches its registers 150 to 200 ps earlier (200.9 ps against 412.1 ps on the core tree, late at the slow corner in ``route-2``), so the ring outputs, ``rate_sel`` and ``scan_out[15]``, which its flops launch, change too early for an output hold of 0. Scan inputs into chain heads whose clock arrives after the mean are too early for the hold of their SI pins. Both need hold delay. The flow's SDC cannot show these misses, because it times each chain and the ring ports against the functional clock of their own tree. The two shift-mode hold repairs of :doc:`specification`, Timing closure, therefore read the shift SDC. In ``signoff-2``, before those repairs were part of the flow, the shift mode missed output hold by 30.0 ps and SI hold by 26.4 ps at the fast corner.

Scan flops' D pins in shift
---------------------------

With ``scan_en`` held at 1 every scan flop takes its scan input, so its D pin is not observed. The kit's Liberty gives the D setup and hold checks only under ``!SE``, but the timer also keeps an unconditional default arc, and with it sees paths into those pins as hold misses. In ``route-1`` 498 of the 503 hold misses of ``shift`` at the fast corner ended on D pins. The shift SDC therefore drops the hold checks of paths from registers into the D pins of the scan flops (``set_false_path -hold -from [all_registers]`` to the D pins of the SDF cells).

The exception lies inside one clock, ``scan_clk``, so it rests on a proof. ``make scan_function`` evaluates the next-state function of every scan cell in the kit's sequential Liberty files over all values of D, SE and SI, and shows that no scan flop's next state depends on D while SE is 1. ``make scan_function_bad_input`` shows the proof failing on a cell whose function was spoiled to depend on D. CI runs both.

Paths from the ports into D pins keep their hold checks, because sign-off requires a hold check on every clocked port. In ``signoff-2`` 145 of them missed hold in ``shift`` (``req_hdr``, ``flit_ready``, ``crd_rtn_num``, ``sched_flush_done`` and ``req_valid``). They are fixed with delay by the shift-mode hold repair after the clock trees, whose cost in functional setup and hold is checked in the same stage. The SI pins, the scan ports and every output keep their hold checks too.

Flow constraints
----------------

The flow's SDC leaves the mux selects free and declares ``mema_clk`` and ``memb_clk`` physically exclusive, so that one tree behind each mux is built and repaired for both rates. The DFI inputs carry the budgets of both rates. ``scan_en`` is left free with a zero input delay, because the flow neither buffers nor repairs a net under case analysis, and the scan chain ends take every functional clock so that each chain is timed on its own clock as while shifting. The flow SDC is read again after the clock tree, as ``at_mean_arrival`` then adds each clock's reference pin. It also limits every net to 32 loads (``set_max_fanout``), for the flow's repairs only: in ``route-9`` five data nets of 54 to 71 loads, repaired to 80% of the slew limit on estimates, broke it once routed. The mode SDCs set no fanout limit.

After the tree, the flow alone bounds the paths from ``scan_en`` by ``set_max_delay 4000 -ignore_clock_latency``. The enable is free in the flow only so that the shift paths get hold repair, and it settles between shift and capture within a scan clock period. Every sign-off mode holds it constant by case analysis, so no sign-off path depends on this bound.

The scan swap after the floorplan recreates every flop, and a recreated flop is no longer in the pin list of the Gray pointer bound. The swap therefore drops the memory-clock exceptions and reads the flow SDC again, so that the SDC carried through the stages holds the 640 ps bound on the scan twins' first synchronizer stages and not on every memory-clock path. Placement runs up to ``place-4`` were repaired against that blanket bound, and their recorded figures come from the mode SDCs, which do not carry it.
