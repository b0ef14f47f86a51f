route-6: the closing run of the fourth attempt on shift-mode hold and the first on slew
=======================================================================================

``make signoff`` in a clean checkout of ``ea30374`` with an empty ``build/``, on 8 threads, started
13:57 UTC and ended 17:11 UTC. Against ``route-5`` (``route-5.rst``) the only change is the ECO's gate:
a round repairs only a database that misses in sign-off's terms (a shift-mode hold endpoint under 0 ps in
the ECO's view, or a pin over Liberty's slew or capacitance limit), and a round whose detailed routing
does not end clean keeps the database from before it.

Stages
------

==============  ==========  =====================================================================
stage           time        result
==============  ==========  =====================================================================
synthesis       2 min       as ``route-5``
floorplan       1.5 min
placement       15 min      as ``route-5``
clock tree      16 min      as ``route-5``, line for line in the shift passes' logs: 5,189
                            buffers in the room pass (worst -22.0 to +29.5 ps), functional setup
                            21.5 ps after the repair, hold 10.0 ps
global route    14 min      no overflow
detailed route  68 min      33,470 violations after the first pass, then 5,293, 4,788, 353, 20,
                            5, 5, 8, 0, as in ``route-5``; 646,356 um of wire, 938,162 vias
final           17 min      fill, first extraction; functional room: setup +45.1 ps, hold
                            +3.3 ps, 103 inputs under 200 ps of setup; ECO rounds 1 and 2 (below);
                            final report, GDS; functional check on the final extraction: setup
                            +45.124 ps, hold +3.287 ps
sign-off run    28 min      ``SIGNOFF FAIL`` (``signoff-6.rst``)
own checks      32 min      three fail (below)
==============  ==========  =====================================================================

The routed database is the one of ``route-5`` before its ECO: the tree stage and detailed routing
printed the same figures, pass by pass, on 8 threads. Both ECO rounds printed, from ``6_0_eco.log`` and
``6_0_eco_2.log``::

    ECO: 103 of 1516 inputs have less than 200 ps of functional setup, and their port paths into D pins keep no hold check here
    worst slack min 3.3
    worst slack max 543.5
    ECO: 0 shift-mode hold endpoints under 0 ps, 0 pins over the slew limit, 0 over the capacitance limit
    ECO: no miss to repair, database unchanged

so the final database is the routed one, with no ECO cell and no re-routed net.

What the sign-off run found
---------------------------

The two misses of ``route-4`` are met by a whole closing run: ``slack`` passes 54 of 54 items (setup
+45.3 ps at SS; hold +3.3 ps at FF, +12.7 ps at TT, +28.2 ps at SS, over every mode) and ``electrical``
19 of 19. Two new faults fail it:

* The written netlist cannot be read. The tree stage's four local ``scan_mode`` inverters (``6b98dc3``)
  were created as cells ``scan_mode_n_0`` to ``_3`` with nets of the same names. Yosys stops on
  ``final.v:339692: Cannot add cell `\scan_mode_n_0' because a signal with the same name was already
  created``, so ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and ``gatesim`` ended
  in errors without a verdict on the design, and the own checks ``scan`` and ``rate_switch_netlist``
  failed to compile the netlist (Icarus: ``'scan_mode_n_3' has already been declared in this scope``;
  Verilator: 12 errors). In the SPEF the nets' nodes (``scan_mode_n_2:8``) read as pins of the cells of
  the same names, so ``parasitics`` fails on those four nets (partial parasitics at SS, TT and FF).
  ``route-5``'s partial sign-off run had printed the SPEF warning (``pin scan_mode_n_2:8 not found``) but
  ran no check that reads the netlist. ``f04b25f`` names the cells ``scan_mode_inv_N``.
* Clock-pin slew at TT: 15 of 14,875 pins over 60 ps, worst 82.971 ps at
  ``g_sub[1].u_cq.entries_q[6][0]``, all on channel 0's leaf 26 (``clknet_leaf_26_g_sub[0].u_cq.write_clk``),
  the nine ``g_sub[0].u_rx.land_write_data`` flops at its far end and six ``g_sub[1].u_cq`` entries.

Channel 0's tree
----------------

``check_clock_tree`` fails on channel 0's skew: 81.6 ps (``ddr6400``, slow), 88.0 ps (``ddr4800``,
slow), 96.1 ps (shift, slow) and 92.7 ps (shift, fast), against 80 ps; ``route-4`` had 60.3, 63.5, 77.1
and 69.8 ps. The latest sinks are leaf 26's (``g_sub[0].u_rx.land_write_data[231]``, 360.5 ps at slow in
``ddr6400``, 340.0 ps in ``route-4``); the earliest (``g_sub[0].u_cq.entries_q[19][1]``, 278.9 ps) is
unchanged. A probe of both routed databases in one session each (``ddr6400``, slow, the flow's
extraction) found the same tree: the same buffers at the same places, the same sinks at the same places.
Walking the clock path of ``land_write_data[231]``, the mux and the upper levels agree within 1 ps;
the wire from ``clkbuf_3_3__f`` to the leaf buffer takes 22.8 ps (18.1 ps in ``route-4``, its far slew
78.7 against 66.9 ps), and the leaf net from ``clkbuf_leaf_26`` to the flop 24.4 ps (8.8 ps, its slew
81.8 against 42.4 ps at SS). The leaf net carries 14.7 fF and 5.08 kOhm of segment resistance in the
extraction, against 10.6 fF and 3.79 kOhm in ``route-4``. Leaf 35's sinks, the next latest, came 12 ps
later through the wire from ``clkbuf_3_6__f`` (19.3 against 8.1 ps, with the same net capacitance). The
cells around those nets are as dense as in ``route-4`` (805 against 817 cells in the 20 by 20 um around
leaf 26's far sinks), so the difference is how detailed routing laid the same nets, and leaf 26 is a
spread leaf: its 31 sinks span 52.3 um (half-perimeter), under the tree stage's 55 um bound for cutting
a leaf in two. ``fe53212`` lowers the bound to 45 um (core leaf 295 spans 53.6 um, the next leaf
42.8 um), and ``530a9c4`` gives every clock net twice the width and spacing on M4 to M7.

Own checks
----------

``make signoff`` ran every own check after the sign-off run, with ``CHECK_STAGE=6_final``.

==========================  ======  ============================================================
check                       result  figures
==========================  ======  ============================================================
``check_floorplan``         pass
``check_clock_tree``        fail    channel 0's skew above; channel 1 at most 72.4 ps, core
                                    56.9 ps, ring 8.5 ps; insertion 325.9 ps core (limit 350),
                                    360.5 ps channel 0 (limit 380); DFI insertion match at most
                                    13.0 ps (limit 25)
``check_gray_skew``         pass    spread at most 93.9 ps (limit 800)
``check_area``              pass    63.7% of the core
``check_vt``                pass    SLVT share 5.6%
``scan``                    fail    the netlist does not compile (above)
``scan_function``           pass
``xcheck``                  pass
``rate_switch``             pass    shortest phase 625 ps at both muxes
``rate_switch_netlist``     fail    the netlist does not compile (above)
``views``                   pass    all 15 views, one corner a session; 2,185 pins in each Liberty
                                    view match the abstract; shortest clock-to-output 182.5 ps fast
                                    against 327.6 ps slow (``ddr6400``, ``ddr4800``); the netlist
                                    and SPEF views carry the name clash, which the check does not
                                    read for
==========================  ======  ============================================================

Every ``_bad_input`` case that ran failed as it must. The second DRC draw (``--seed 2``) was not run
with this run. It was run later, by ``signoff run signoff/rra.toml --only drc --seed 2`` with an
output folder of its own, on this run's GDS: ``PASS drc``, 31,039 markers in 17 rules that stock blocks
break too, in another 59 of the die's 294 windows (against 31,554 in 18 rules in the default draw).
