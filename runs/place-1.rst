First placement
===============

The first synthesis (``synthesis-1.rst``) went through ``make floorplan`` and ``make place`` on the
die derived there: scan flops swapped after the floorplan, 16 chains stitched after the first
global placement, then global placement with the pins, repair of slew and capacitance, and
detailed placement. ``make timing``, ``make congestion``, ``make ir`` and ``make check_floorplan``
read the placed database. The clocks are ideal at this stage, so hold is shown before any repair.

Placement
---------

The swap left 12 plain flops, the select synchronisers and leg enables of the two clock muxes on
the raw memory clocks::

    [INFO FLW-0901] scan flops: 14875 swapped, 12 left plain on the raw memory clocks

The chains are 6 of 870 or 871 flops on the two channel clocks, 9 of 1,033 or 1,034 on the core
clock and 1 of 346 on the ring clock. After repair the cells and macros fill 60.6% of the core
(16,158 um2). Every item of ``check_floorplan`` passed.

Timing
------

Setup at the slow corner and hold at the fast corner, with 5% derating and the specification's
uncertainties, from each mode's own SDC:

=========  ==========  ==============  ==============
mode       clock       setup WNS (ps)  hold WNS (ps)
=========  ==========  ==============  ==============
ddr6400    core_clk              40.6            -9.4
ddr6400    mema_clk              21.3            -1.7
ddr6400    ring_clk            1728.0            -1.4
ddr4800    core_clk              40.6            -9.4
ddr4800    memb_clk             219.6            -1.7
shift      scan_clk             703.8            -9.4
=========  ==========  ==============  ==============

No setup path fails, and every ``set_max_delay`` bound holds with at least 314 ps to spare. The
worst core path runs from ``u_packer.announce_pointer_q[0]`` to ``u_packer.assembled_q[278]`` through
ten cells, with a net of fanout 22. The worst memory path is a half cycle: the falling-edge write
enable ``g_sub[0].u_rx.land_write_enable`` also pushes the completion queue, and reaches
``g_sub[0].u_cq.entries_q[10][2]`` at the next rising edge through seven cells::

    g_sub[0].u_rx.land_write_enable$_SDFF_NP0_/QN (SDFLx1_ASAP7_75t_L)   727.1
    g_sub[0].u_cq.entries_q[10][2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)     1165.0
                                                              21.3   slack (MET)

Clock skew after the tree will take more than these 21 ps, so the fix belongs in the RTL: the push
should come from a rising-edge copy of the enable, which leaves the falling-edge register to the
macro alone.

Global route
------------

A global route of the placed database (``make congestion``, clock nets routed as signals) ended
without overflow after six extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              568251        261787           46.07%             0 /  0 /  0
    M3              821631        343253           41.78%             0 /  0 /  0
    M4              631838        193215           30.58%             0 /  0 /  0
    M5              665844        107955           16.21%             0 /  0 /  0
    M6              489263        113196           23.14%             0 /  0 /  0
    M7              521944         12018            2.30%             0 /  0 /  0

Over the landing band (200.0 by 58.0 um, 40% of it under macros, which block M1 to M4) the guides
take this share of the tracks that cross the band:

=====  ==========  ======
layer  direction   use
=====  ==========  ======
M2     horizontal  44.1%
M3     vertical    46.1%
M4     horizontal  23.9%
M5     vertical    18.2%
M6     horizontal  22.7%
M7     vertical     3.2%
=====  ==========  ======

M6, the only horizontal layer over the macros, is a quarter used, so the read buses of the outer
columns have room to move sideways there.

Static drop
-----------

``make ir`` estimates the drop at the typical corner, with every register file at 1.8 mW and the
logic at the default activity (48.4 mW in all). On this first grid the worst drop was 7.35% on VDD
and 6.52% on VSS. Apart from one spot at the clock roots (see ``place-2.rst``), the worst VDD drop
was 7.26%, at the landing macros::

    g_sub\[0\].u_landing.g_bank\[1\].u_ram.u_macro   M1   32.584   40.296   0.649195

The macros' current reached the M8 and M9 mesh only through the core's M6 straps and the next M5
strap outside each macro. The grid was changed as ``place-2.rst`` describes.

Not checked
-----------

Clock tree, routing, extraction and sign-off timing were not run. The drop figures rest on the
default activity and the register files' stated power, not on a workload.
