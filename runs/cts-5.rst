cts-5: clock trees and shift-mode hold before routing
=====================================================

``cts-5`` is the flow of ``4d63461`` to ``ecdcab8`` (RTL of ``bff9c0f``) through global routing, run in a
working copy at 8 threads. It tried the tree-stage fixes for two misses of ``route-2`` and the new
shift-mode hold repair. The release run rebuilds the same database from a clean checkout, so its tree
and repairs are the ones judged here.

Channel 1 skew
--------------

``make check_clock_tree`` on ``route-2`` gave 101.8 ps of skew on channel 1's tree (``ddr4800``, slow)
against 80 ps, with the latest sink ``g_sub[3].u_rx.land_write_address[5]$_DFFE_NN_`` at 366.0 ps and
the earliest ``g_sub[3].u_rx.data_q[8]`` at 264.2 ps. Reading the tree of ``route-2`` showed two causes.
Latency balancing had put 31 delay buffers into channel 1's tree (3 in ``route-1``), from placement
estimates in which its north-east leaves looked about 90 ps late. They added two buffer levels to the
latest sink and left leaf buffers such as ``clkbuf_leaf_64`` with 8 of their 32 sinks, which became the
early end. Branch buffers ``clkbuf_2_3_0`` and ``clkbuf_3_7__f`` stood 25 to 40 um from their loads at
the corner of a register-file pair, so ``clknet_3_7`` ran 96.7 um. Taking the delay buffers out alone
left about 91 ps.

The tree stage now takes the delay buffers out of the channel trees, keeping those ahead of the select
synchronizers on the raw memory clocks, and moves each channel branch buffer to the centre of its loads,
deepest level first. In ``cts-5`` the balancer put no delay buffer into a channel tree, and 12 branch
buffers moved by 11.5 to 49.2 um.

Clock-pin slew
--------------

``signoff-2`` reported 171.55 ps of clock-pin slew at TT against 60 ps on 30 pins. 26 of them were on
``clknet_leaf_306_core_clock``, whose 30 flops stood on both sides of the ``g_sub[1]`` bank 0 and 1 pair,
a 17 um by 28 um block of M1 to M4. The router took the leaf 77 um round the pair's south end on M2 to M4
(127 um in all, 5.45 kOhm), about 60 ps of Elmore delay behind a ``BUFx12`` whose own output slew is
14.7 ps. The other four pins were on channel leaves that straddle a pair too.

The tree stage now gives the sinks on the far side of such a pair their own ``BUFx12``, fed from the net
ahead of the leaf buffer. In ``cts-5`` it split 7 channel leaves (1 to 11 sinks) and one core leaf
(``clknet_leaf_308_core_clock``, 17 sinks).

The figures below are ``make check_clock_tree``'s on the tree database with estimated parasitics, late at
the slow corner. Estimates run high: on ``route-2`` they gave 135.8 ps for the 101.8 ps routed.

=========================  ====================  ====================
tree, slow, estimated      before (``cts-4``)    after (``cts-5``)
=========================  ====================  ====================
channel 0 skew             102.7 ps (ddr4800)    59.1 ps (ddr4800)
channel 1 skew             80.0 ps (shift)       73.2 ps (shift)
channel skew, every mode   75.3 to 112.1 ps      54.3 to 73.2 ps
channel insertion          up to 373.8 ps        up to 373.0 ps
core skew                  64.6 ps               63.1 to 64.6 ps
core insertion             361.7 ps              369.4 ps
DFI insertion match        16.6 ps               16.6 ps
=========================  ====================  ====================

``cts-4`` is the same flow without the two fixes, on the same placement. Core insertion reads over its
350 ps limit in both, as it did on ``route-2`` (391.8 ps estimated, 337.5 ps routed). The routed figures
come from the release run.

Shift-mode hold
---------------

``signoff-2`` missed hold in ``shift`` at the fast corner by 26.4 ps at three chain heads from
``scan_in``, by 30.0 ps at the ring outputs, ``rate_sel`` and ``scan_out[15]``, and on 145 port paths into
scan flops' D pins. The flow repaired hold against its own SDC only. The tree stage now repairs hold
against the shift SDC as well, and checks afterwards that the functional slack did not fall.

A first trial repaired every shift path with 15 ps of margin in one pass. It found 4,986 endpoints,
inserted 6,844 buffers and took 29.8 ps of functional setup (``sched_ready`` into ``u_req.main_addr``),
and the check stopped the stage::

    Error: setup_check.tcl, 26 the shift-mode hold repair took 29.8 ps of functional setup

At placement most shift misses are DFI inputs into the data registers (886 endpoints, down to -40.6 ps).
The repair now runs in two passes with 10 ps of margin, first on every path but those from ports into D
pins, then on those port paths alone.

=================================  ===============  ==============================
``cts-5``                          endpoints found  buffers inserted
=================================  ===============  ==============================
pass 1, without port-to-D paths    56               194 (worst -40.6 to +10.0 ps)
pass 2, port-to-D paths            1,432            2,597 (worst -18.8 to +10.0 ps)
=================================  ===============  ==============================

::

    functional setup 25.0 ps before the shift repair, 23.1 ps after
    functional hold 9.8 ps before the shift repair, 10.0 ps after

Global route
------------

Global routing of ``cts-5`` ended without overflow and repaired 445 hold endpoints with 534 buffers and no
setup violation. Track usage: M2 49.7%, M3 43.3%, M4 32.7%, M5 17.5%, M6 24.3%, M7 3.1%.

``make timing TIMING_STAGE=5_1_grt TIMING_PROPAGATED=1`` on that database, with placement estimates of
the wires (not the global route's):

================  ================  ==================  ==================
mode              setup slow (ps)   hold fast (ps)      hold slow (ps)
================  ================  ==================  ==================
``ddr6400``       +16.2 core        -9.8 (21 failing)   +27.7
``ddr4800``       +16.2 core        -8.0 (16 failing)   +27.7
``shift``         +543.0            -8.0 (109 failing)  +11.7
================  ================  ==================  ==================

These estimates are not the ones the flow repairs against, which said no hold was left after global
routing. Detailed routing, the ECO and sign-off's extraction decide.
