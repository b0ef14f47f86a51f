Input buffers on held and clock ports
=====================================

Sign-off wants a buffer at every port that switches. After ``place-3.rst``, ``scan_mode``,
``core_clk`` and ``ring_clk`` still drove their loads straight from the pin::

    scan_mode: 5 loads: AO22x2_ASAP7_75t_L INVx1_ASAP7_75t_R
    core_clk: 1 loads: AO22x2_ASAP7_75t_L
    ring_clk: 1 loads: AO22x2_ASAP7_75t_L

``buffer_ports`` passes over ``scan_mode`` because the flow SDC holds it by case analysis, and the
tree builder will not buffer a clock port whose only load is a clock root. A hook after global
placement now inserts one buffer behind each of these ports, beside its pin, and detailed placement
legalises it. ``mema_clk`` and ``memb_clk`` also feed the mux select registers, so the tree builder
will buffer them. Only the placement stage ran again.

Result
------

All three ports now drive one buffer, and ``check_floorplan`` passed every item. The timing moved
within the placement's noise:

=========  ==========  ==============  ==============
mode       clock       setup WNS (ps)  hold WNS (ps)
=========  ==========  ==============  ==============
ddr6400    core_clk              43.4           -16.2
ddr6400    mema_clk              47.0            -1.8
ddr6400    ring_clk            1718.6            -1.2
ddr4800    core_clk              43.4           -16.2
ddr4800    memb_clk             245.3            -1.8
shift      scan_clk             710.7           -16.2
=========  ==========  ==============  ==============

The static drop estimate is 2.89% on VDD and 2.61% on VSS at the clock roots on the west edge,
and away from them 5.4 mV (0.77%) on VDD, at ``g_sub[3].u_landing.g_bank[2]``, and 6.9 mV (0.98%)
on VSS, in the core band.

``signoff run --early`` on this database, with two more ``[[timing.clock]]`` entries that give
``mema_clk`` and ``memb_clk`` their periods and uncertainties in the ``shift`` mode, passed all that
it runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 19 s
    PASS  constrained  26 of 26 items passed, 203 s
    PASS  exceptions   3 of 3 items passed, 203 s
    PASS  sdc          36 of 36 items passed, 206 s

With the clock nets left out, the global route ended without overflow after six extra
iterations. Over the landing band the guides use 40.6% of the M2 tracks, 41.4% of M3, 19.6% of M4,
17.4% of M5, 19.2% of M6 and 3.7% of M7.

What failed
-----------

The first global route of this database stopped::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (193, 80) usage=65535 limit=3400

Before the tree every clock is a single net (``core_clock`` has 9,328 pins), and the usage reported
is the largest 16-bit count. The congestion estimate now leaves nets of more than 1,000 pins to the
tree.

Global placement took 20.5 minutes here against 12 in ``place-2.rst``, on a machine shared with
other jobs, so the flow to global placement takes about 30 minutes.
