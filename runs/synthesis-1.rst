First synthesis
===============

The first complete RTL, at ``DECODE_LANES`` = 2, was synthesized flat by ``make synth`` at the slow
corner, with LVT, RVT and SLVT cells (LVT first), an empty adder map, ``-noabc`` and ABC at 888 ps.
``make synth_area`` maps the same RTL with the units kept apart, to give the area of each unit.

Result
------

From ``synth_stat.txt``::

       Chip area for module '\rra': 14838.587040
         of which used for sequential elements: 4341.049200 (29.26%)
        72641 1.48E+04 cells

The netlist holds 14,887 flops and 8,810 SLVT cells (12.1% of all cells). The kept-apart mapping
comes to 73,670 cells and 14,971 um2, within 1.5% of the flat netlist.

=========================  =======  ======  ==========
unit                       cells    flops   area (um2)
=========================  =======  ======  ==========
``u_packer``               32,341    5,980       4,256
``g_sub[*].u_rx`` (4)      19,457    4,536       2,824
``g_lane[*].u_lane`` (2)    9,492    1,926       1,411
``u_req``                   6,394    1,208         823
``g_sub[*].u_cq`` (4)       4,224      776         546
``u_ring_node``             1,261      342         181
``u_arb``                     370       80          48
synchronisers and roots       110       54          20
landing macros (20)            20        0       4,587
tag table macro                 1        0         275
total                      73,670   14,902      14,971
=========================  =======  ======  ==========

The macro areas in this table are their Liberty areas. Their outlines in the LEF are larger
(234.08 um2 for a ``fakeregfile_64x64`` and 280.90 um2 for the ``fakeregfile_128x64``).

Cell count against the plan
---------------------------

The plan expected about 48,000 instances, and the netlist has 72,641. The packer alone has 44% of
the cells: its line buffers, the multiplexers that assemble header and data flits from them, and
the CRC over 528 bits. The receive ports follow with about 4,860 cells each.

A decode lane is 4,746 cells, so ``DECODE_LANES`` = 1 would give about 67,900 instances. That is
the value nearest 48,000, but one lane returns half a line per core cycle, 500 lines per 1,000
cycles, against the specification's 800. ``DECODE_LANES`` stays at 2, and the packer and the
receive ports are the places to look for cells.

Die size
--------

The cells take 9,977 um2 (the chip area less the macros' Liberty areas) and the macro outlines
4,963 um2, together 14,939 um2. At 56% the core needs 26,677 um2, which as a 3:2 rectangle is
200.0 by 133.4 um. The core is 3,704 sites of 0.054 um by 494 rows of 0.27 um, 200.016 by
133.38 um or 26,678 um2, at which the first synthesis fills 56.0% (the floorplan reports
14,939.415 um2 of instances in 26,678.134 um2). The die is 206.55 by 137.70 um, a 3:2 rectangle
with the core 3.02 um from its west edge, 3.51 um from its east edge and 2.16 um from its south and
north edges.

The bands are the plan's, stretched to the taller core: the receive band is 24 um, the landing band
58 um (two tiers of 28 um, 2 um apart), and the core band takes the remaining 51 um.

Clock gates
-----------

The flow inserts no clock gates, and gating the enabled registers was not tried. Placement met
timing without it (``place-3.rst``), and gated branches would have to be balanced against free ones
within each domain's 80 ps skew limit.
