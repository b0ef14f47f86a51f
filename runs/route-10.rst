route-10: the closing run of the third attempt on slew, a fanout limit in the flow
==================================================================================

``make signoff`` in a clean checkout of ``e158c89`` with an empty ``build/``, on 8 threads, started
00:12 UTC on a new machine (nothing of ``route-9``'s build was left). Against ``route-9``
(``route-9.rst``) the flow differs by the fanout limit of 32 loads a net in the flow's SDC
(``e158c89``), the ECO's retry of a round that meets DRT-1231 in a new session (``207f555``), the stage
stamps under ``make -n`` (``5c5773d``) and the own check ``check_names`` in ``make signoff``
(``57845d4``); ``signoff/pending`` was empty. The ECO's first round found 12 shift-mode hold endpoints
under 0 ps and two clock-buffer pins over the slew limit; it was stopped in its detailed routing
(below), and the rest of the final stage, the sign-off run and the own checks were run by their own
commands on the routed database without an ECO.

Stages
------

==============  ==========  =====================================================================
stage           time        result
==============  ==========  =====================================================================
synthesis       4 min       73,063 cells, as ``route-9``
floorplan       2.5 min
placement       16 min      timing-driven placement's repair found 176 nets over the fanout limit
                            and put in 2,456 buffers on 269 nets, then 46 on 25 (+2.8% of cell
                            area); the placement stage's own repair found nothing left
clock tree      23 min      ten leaves split: seven at a register-file pair, three over the
                            45 um bound, among them core leaf 292, whose sinks spanned 108.5 um
                            (17 kept, its buffer moved 43.0 um; 13 to ``clkbuf_split_7``); functional setup 15.0 ps before the shift hold
                            repair and 10.3 ps after it (20.2 ps in ``route-9``), hold 10.0 ps
global route    16 min      no overflow, 812,411 um; 37 slew buffers on 19 nets, 7 cells
                            resized; setup repair on 221 endpoints; hold repair on 484
                            endpoints ended with RSZ-0064 at -30.1 ps on a scan link into
                            ``g_sub[2].u_cq.read_binary_q[0]`` (the flow's SDC, scan enable free)
detailed route  117 min     34,833 violations after the first pass, then 6,570, 5,334, 293, 40,
                            10, 10, 19, 0; peak 29.4 GB (57 minutes and six passes in
                            ``route-9``)
final           19 min      fill, first extraction; functional room: setup +2.0 ps, hold
                            -38.2 ps; ECO round 1 stopped in detailed routing (below); GDS and
                            the functional check by their commands
sign-off run    56 min      ``SIGNOFF FAIL``, on ``slack`` and ``electrical`` (``signoff-10.rst``)
own checks      45 min      all pass but ``check_clock_tree`` (below)
==============  ==========  =====================================================================

The fanout limit
----------------

No data net is over the slew limit on this routed database: the ECO's view (both corners, extracted
parasitics) found two pins over 320 ps, both inputs of clock buffers (below), against 29 pins of five
data nets of 54 to 71 loads in ``route-9``. The limit cost 2.8% of cell area in placement, and
functional setup after the tree came out 10.3 ps against 20.2 ps.

The clock net ``clknet_5_17__leaf_core_clock``
----------------------------------------------

The ECO's view, before any change, had 12 shift-mode hold endpoints under 0 ps at the fast corner
(worst -38.2 ps, a scan link from ``g_sub[3].u_cq.u_pointer_sync.sync_out[0]`` into
``g_sub[2].u_cq.read_binary_q[0]``, total -217.9 ps) and none at the slow corner, and two pins over the
slew limit: ``clkbuf_macro_21/A`` (328.2 ps) and ``clkbuf_split_7/A`` (327.9 ps). Read from the
database, both causes are one net. ``clknet_5_17__leaf_core_clock``, driven by the ``BUFx12``
``clkbuf_5_17__f_core_clock`` at (133.1, 61.3) um, feeds seven leaf buffers, three ``BUFx24`` register-file
clock buffers (at (113.1, 28.4), (150.9, 28.4) and (172.5, 58.3) um), an inverter load, and
``clkbuf_split_7`` at (105.5, 24.0) um: the far half of core leaf 292, whose sinks spanned 108.5 um,
which the tree stage cut in two and fed, as every cut, from the net ahead of the leaf buffer. The net
then spans about 70 by 52 um. Every one of the ten scan links that miss hold by more than 1 ps ends on
a flop clocked from this net (through ``clkbuf_split_7`` or leaves 272, 274, 276 and 292) and starts
on one clocked from its neighbours ``clknet_5_16`` and ``clknet_5_20``: the slow edge on this net makes
its leaves late. The other two endpoints under 0 ps are register-file read addresses (-5.4 and
-0.2 ps). The tree stage's own shift hold repair had brought every endpoint to +10 ps on placement
estimates.

The tree stage did not see it. Read on the tree stage's database with its own estimate (clock wires
on M5), this net's worst load slew is 72.0 ps at the slow corner; on the final extraction it is
328.2 ps, 4.6 times as much. Of the 26 buffer-driven clock nets with the highest slew in each
reading, the others that appear in both read 1.0 to 1.9 times their estimate (``clknet_5_4``: 67.6 to
127.5 ps, ``clknet_5_0``: 79.4 to 104.6 ps, the two inputs of channel 1's clock merge cell 75.8
and 77.3 ps to 97.3 and 105.7 ps; the rest under 70 ps once extracted). The extraction gives the net 42.5 fF of wire against 16.7 to 33.9 fF for its neighbours, with
single resistor segments of 672, 548 and 402 ohm: the router laid parts of it in long runs where the
estimate takes M5's 19 ohm a micron. Global routing takes clock nets on M4 to M7: the platform's
global-route settings, sourced at the floorplan stage, store that clock layer range in the database
(read later on the floorplan of ``route-11``, as this run's database went with its machine), so the
ratio does not come from lower layers at global routing. Which layers detailed routing used for the
net was not read.

Global routing shows it in part. ``global_route`` run again on this run's global-routed database, in
a scratch folder with the flow's variables, then ``estimate_parasitics -global_routing`` and the shift
SDC, put this net first among the clock nets at 166.6 ps of load slew (``clkbuf_macro_25/A``), ahead of
``clknet_5_16`` (110.5 ps), ``clknet_5_0`` (101.9 ps) and ``clknet_5_4`` (78.1 ps); no other clock net
read over 72 ps. That session then stopped with a segmentation fault (exit 139) before it printed its
hold count, so the shift hold at global routing was not read.

The own check ``check_clock_tree`` fails on the same net: the core tree's skew is 142.0 ps (slow) and
its insertion 405.5 ps, the latest sink being the register file ``g_sub[2].u_landing.g_bank[0]``
behind ``clkbuf_macro_21``.

The ECO
-------

Round 1 put in no slew repair (``repair_design`` does not repair clock nets: it found one violation and
changed nothing for it) and padded 329 endpoints under its 10 ps margin with 355 buffers; with 651
neighbours, 1,570 nets were to be routed again. Its detailed routing was stopped at 03:26, in pin
access: on 8 threads such a round took 54 minutes in ``route-9``, a second round would follow, and
the round could not mend the clock net's slew, so the run could not have reached a sign-off verdict
on a passing database in the time left. The retry of ``207f555`` was therefore not exercised. The
database after global routing, detailed routing and fill is the final one: ``do-gds`` and the
functional check (``6_2_setup_check``: setup +2.0 ps, hold -38.2 ps, equal to the room recorded
before the ECO, so it passes) were run by their commands, 03:27 to 03:31, with the run's own
variables.

The second DRC draw
-------------------

``signoff run signoff/rra.toml --only drc --seed 2 -j 8 --out build/drc-seed2`` on this run's GDS, after
the sign-off run, drew another 59 of the die's 294 windows::

    PASS  drc          3 of 3 items passed, 691 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 31540 markers lie in 17 rules that stock blocks break too, and are not judged

The default draw of the sign-off run found 31,289 markers in 19 such rules (``signoff-10.rst``); in
neither draw is there a marker of a rule that stock blocks do not break.

Own checks
----------

Run beside the sign-off run in this run's checkout, two groups on 4 threads each, each as ``make
signoff`` runs it (``make CHECK_STAGE=6_final``, with ``-o final`` so that make does not start the
unstamped final stage again).

==========================  ======  ============================================================
check                       result  figures
==========================  ======  ============================================================
``check_floorplan``         pass
``check_clock_tree``        fail    core tree: skew 142.0 ps at the slow corner in every mode
                                    and 132.2 ps at the fast one (at most 80), insertion
                                    405.5 ps (``ddr6400``, ``ddr4800``, slow; at most 350), the
                                    latest sink the read clock of
                                    ``g_sub[2].u_landing.g_bank[0]``, whose ``clkbuf_macro_21``
                                    hangs on ``clknet_5_17``, the earliest
                                    ``u_packer.buffer_data_q[3129]`` (263.5 ps); channel 0 at
                                    most 65.0 ps, channel 1 at most 55.9 ps, ring 9.1 ps;
                                    insertion of the channels at most 341.6 ps (380); DFI
                                    insertion match at most 14.0 ps (25)
``check_gray_skew``         pass    spread at most 91.8 ps (limit 800)
``check_area``              pass    64.0% of the core; 12,118.9 um2 of cells and 4,962.5 of
                                    macros
``check_vt``                pass    SLVT share 5.5%
``check_names``             pass    no instance named like a net (182,175 instances with fill,
                                    85,941 nets)
``scan``                    pass    16 chains, longest 1,032 flops
``scan_function``           pass
``xcheck``                  pass    64 samples of 6 control outputs, none unknown
``rate_switch``             pass    shortest phase 625 ps at both muxes
``rate_switch_netlist``     pass    shortest phase 625 ps at both muxes
``views``                   pass    25 items; shortest clock-to-output 184.5 ps fast against
                                    329.9 ps slow (``ddr6400``, ``ddr4800``), 211.6 against
                                    348.2 ps (shift)
==========================  ======  ============================================================

Every ``_bad_input`` case failed as it must.

What follows
------------

The fanout limit mends the data nets, at 30 ps of setup on ``flit_ready``. The clock-net misses have
one cause in the tree stage, and no attempt on it has been routed yet. Its fixes, to be judged at
global routing first:

* bound every buffer-driven clock net, not only the leaves: a net whose loads spread over the bound is
  cut in two groups as a leaf is, so that a cut leaf's far half and the register-file clock buffers do
  not hang on one long net;
* read every clock net's load slew at the end of the tree stage against a bound, failing the stage
  where it is over (routing clock nets on M4 to M7, also listed here first, is already the case, as
  above);
* read the shift hold and clock slew of the global-routed database before detailed routing: there this
  net read 166.6 ps, the highest of all clock nets, against 72.0 ps at the tree stage.
