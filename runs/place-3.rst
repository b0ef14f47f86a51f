Scan flops sized, M5 straps at 5.4 um
=====================================

This run repeated synthesis, floorplan and placement with two changes after ``place-2.rst``.

Scan flops were on the flow's list of cells that are not used, which synthesis needs, so that
Yosys maps no plain register to a scan flop. Placement repair therefore could not size a scan flop
up. The list now holds the scan flops only for synthesis. Repair now uses ``SDFHx4`` where a flop
drives a large fanout, for instance ``g_sub[3].u_rx.tag_read_pointer_q[1]`` with 40 loads.

The core's M5 straps went from 10.8 to 5.4 um pitch, the platform's own, so that a rail carries a
cell's current at most 2.7 um to a strap.

Timing
------

Slow-corner setup and fast-corner hold, ideal clocks, 5% derating and the specification's
uncertainties, from each mode's SDC (``make timing``):

=========  ==========  ==============  ==============
mode       clock       setup WNS (ps)  hold WNS (ps)
=========  ==========  ==============  ==============
ddr6400    core_clk              44.7           -16.2
ddr6400    mema_clk              47.6            -1.9
ddr6400    ring_clk            1718.3            -1.2
ddr4800    core_clk              44.7           -16.2
ddr4800    memb_clk             245.9            -1.9
shift      scan_clk             710.7           -16.2
=========  ==========  ==============  ==============

No setup path fails in any mode, and the tightest ``set_max_delay`` bound (the completion queue
entries into the arbiter) has 306.9 ps to spare. Hold is repaired after the tree.

The worst core path starts at the input ``sched_flush_done`` and ends at
``u_req.settle_count[1]``. The worst memory clock path is again a half cycle into a falling-edge
register that writes the macros, from ``g_sub[3].u_rx.tag_read_pointer_q[1]`` to
``g_sub[3].u_rx.land_write_address[4]`` through eight cells::

    g_sub[3].u_rx.tag_read_pointer_q[1]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)    102.7
    g_sub[3].u_rx.land_write_address[4]$_DFFE_NN_/D (SDFLx1_ASAP7_75t_L)      512.6
                                                          47.6   slack (MET)

Half-cycle paths into and out of the falling-edge write registers set the memory clocks' margin.

Placement and routing estimate
------------------------------

Cells and macros fill 60.6% of the core (16,234 um2). ``check_floorplan`` passed every item, and
the chains are 6 of 874 flops on the channel clocks, 9 of 1,033 or 1,034 on the core clock and 1
of 346 on the ring clock.

A global route of the placed database ended without overflow after six extra iterations. Over the
landing band the guides use 41.6% of the M2 tracks, 42.6% of M3, 22.6% of M4, 17.8% of M5, 19.5%
of M6 and 4.3% of M7. For the whole die M2 is 45.0% used and M6 21.7%.

Static drop
-----------

==============================  =========  =========
figure                          place-2    place-3
==============================  =========  =========
worst VDD drop                  4.19%      4.83%
worst VSS drop                  2.57%      3.28%
worst VDD drop away from roots  0.96%      0.81%
==============================  =========  =========

The worst figures are again at the clock roots on the west edge, which carry their whole clock
nets before the tree (``place-2.rst``). In this placement the merge cells of both channel muxes
share their row as well.
Elsewhere the worst drop is 5.7 mV (0.81%), at the east end of the core band. The estimate
rests on the default activity and on each register file's stated 1.8 mW.

Not checked
-----------

Clock tree, hold repair, routing, extraction, DRC and sign-off timing were not run. The drop is an
estimate before the tree.
