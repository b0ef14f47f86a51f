Power grid to the mesh over the macros
======================================

``place-1.rst`` found 7.35% of static drop on VDD at the landing macros. This run changed the grid
and repeated the floorplan and placement of the same netlist.

Cause and fix
-------------

Each register file is counted at 1.8 mW, 2.6 mA at 0.7 V, and the 21 of them draw 37.8 mW of the
48.4 mW in the estimate. In the first grid their M5 straps met only the core's M6 straps, which
the macros cut into short pieces, so the current went sideways to the next core M5 strap outside
the macro and only there up to M8. The macro grid now connects its M5 straps to M8 as well, and
the M8 pitch went from 21.6 to 10.8 um, so that two or three M8 straps of each net cross every
macro. The via stacks from M5 to M8 keep the 0.114 um cut pitch.

Two changes to the flow came with this run: the stock metrics reports are skipped (they took four
to five minutes a stage), and the scan stitch looks up each clock net's root once (it had taken
347 seconds).

Result
------

===============================  =========  =========
figure                           place-1    place-2
===============================  =========  =========
worst VDD drop                   7.35%      4.19%
worst VSS drop                   6.52%      2.57%
worst VDD drop away from roots   7.26%      0.96%
core_clk setup WNS, ddr6400      40.6 ps    5.8 ps
mema_clk setup WNS, ddr6400      21.3 ps    65.0 ps
floorplan and placement          42 min     20 min
===============================  =========  =========

The worst VDD figure now sits at one spot on the west edge, where placement put the four clock
roots side by side (``u_core_clock_root``, ``u_ring_clock_root`` and the scan legs of both muxes)::

    u_ring_clock_root.u_cell   M1   3.456   60.21   0.670672
    u_core_clock_root.u_cell   M1   3.456   60.21   0.670672

Before the tree each root drives its whole clock net, and the estimate charges it with that net's
switching power (0.09 mW each), which the rails carry 2.5 um to the nearest M5 strap. After the
tree the roots drive one buffer each. The next worst spot, at the east end of the core band, drops
6.7 mV (0.96%).

The core setup slack moved from 40.6 to 5.8 ps on the same packer path as before, because the
placement came out differently. The flop at its start, ``u_packer.announce_pointer_q[0]``, drives
19 loads with a 188 ps slew and was not sized up, because the scan flops were still on the list of
cells that the flow does not use. ``place-3.rst`` frees them.
