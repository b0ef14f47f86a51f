route-9: the closing run of the first attempt on channel 0's leaf 26 and of the inverters' names
================================================================================================

``make signoff`` in a clean checkout of ``68af0a6`` with an empty ``build/``, on 8 threads, started
19:53 UTC. Against ``route-6`` (``route-6.rst``) the flow differs by the tree stage's 45 um bound for
cutting a leaf in two (``fe53212``) and the local ``scan_mode`` inverters' names (``f04b25f``);
``signoff/pending`` was empty. Its ECO round 1 met DRT-1231 and kept the routed database; round 2, which
reads the same database with the same settings, was stopped (below), and the rest of the final stage, the
sign-off run and the own checks were run by hand on the result.

Stages
------

==============  ==========  =====================================================================
stage           time        result
==============  ==========  =====================================================================
synthesis       2.5 min     as ``route-6``
floorplan       1.5 min
placement       19 min      as ``route-6``
clock tree      17 min      as ``route-8`` (``route-7.rst``): twelve leaves cut, among them
                            channel 0's leaf 26 (52.3 um: 13 sinks kept, its buffer moved
                            15.9 um, 17 to ``clkbuf_split_11``) and core leaf 295 (53.6 um: 20
                            kept, 10 moved); shift hold passes of 196 buffers (worst -40.5 to
                            +10.0 ps) and 3; functional setup 20.2 ps after the repair, hold
                            10.0 ps
global route    10 min      no overflow; 34 slew buffers in 23 nets, 461 hold buffers
detailed route  57 min      33,925 violations after the first pass, then 5,643, 4,925, 323, 28,
                            0; peak 29.0 GB
final           75 min      fill, first extraction; functional room: setup +31.2 ps, hold
                            +3.4 ps; ECO round 1 met DRT-1231 and kept the routed database
                            (below); round 2 stopped; final report, GDS and the functional check
                            by hand: setup +31.219 ps, hold +3.407 ps
sign-off run    32 min      ``SIGNOFF FAIL``, on ``electrical`` alone (``signoff-9.rst``)
own checks      35 min      all pass (below)
==============  ==========  =====================================================================

The ECO
-------

Round 1 found no shift hold endpoint under 0 ps and 29 pins over Liberty's slew limit of 320 ps in its
view (both corners), on five data nets: ``net8992`` (71 loads, driven by the placement buffer
``place8993``, a ``BUFx10``, 27.2 um of half-perimeter) and ``net8847`` (54 loads, ``place8848``,
38.1 um) among them, worst 342.3 ps at ``_067873_/B2``. In ``route-6`` the same round found none. The
flow's placement and global-route repairs keep slew 20% under the limit on estimates; these nets' routed
slew came out above it. ``repair_design`` put in 5 buffers, and, since a repairing round then padded every
shift hold endpoint under its 10 ps margin, ``repair_timing -hold`` put in 303 more, for 304 endpoints
that did not miss. 308 cells, 560 neighbours, 1,356 nets to route again.

Detailed routing stopped in its first pass, at about 65% with 2,095 violations::

    [ERROR DRT-1231] Pin u_packer.flit_data\[249\]$_DFFE_PP_/SE does not have access point

Pin access itself had found an access point for every pin (``#stdCellPinNoAp = 0``). The round's retry
(the named cell's nets lose their wires, incremental global routing, ``detailed_route`` again in the same
session) did not start from the routed block: its first pass ended at 35,745 violations, as many as a
route of the whole block from its guides (33,925 in the flow's detailed routing), then 7,885, 6,971,
2,332, 2,111, and 2,095 for the remaining 60 passes (966 shorts, 822 end-of-line keep-outs, 176 metal
spacing, on nets all over the block, clock nets among them), 53.5 minutes, peak 30.4 GB. The round then
kept the database from before it, as it must (``eco_kept.txt``: ``6_0_eco: detailed routing left 2095
violations``).

Round 2 started at 22:59 and was stopped a minute later: it reads the final report's database, which is
the kept one, with the same settings, so on 8 threads it would have repeated round 1 for another hour.
The rest of ``final_steps`` (``do-6_report do-gds`` and the functional check on the final extraction) was
then run by its own commands, 23:00 to 23:05. The final database is the routed one with fill, as in
``route-6``: no ECO cell and no net routed again.

While the sign-off run and the own checks ran, the own check ``scan`` (``make scan`` depends on the final
stage, whose stamp the stopped run had not written) started the final stage again: it rewrote
``6_1_fill.odb`` and ``6_final.*`` from the same routed database between 23:05:30 and 23:06:21, and its
ECO was killed for memory beside the sign-off run. The sign-off run had exported its copy of the database
at 23:05:20, before that; the rewritten ``6_final.odb`` and ``6_final.def`` are byte for byte the ones
that sign-off read (same MD5), and the GDS was not rewritten. ``scan`` was then run again by
``tests/scan/run.sh`` on that database, and ``check_clock_tree``, whose first session ran while the files were
rewritten, was run again after it: its report came out identical.

``207f555`` changes the ECO: a round pads hold only where a shift hold endpoint misses, and a session that
meets DRT-1231 names the cell and writes nothing; the flow then starts the round again in a new session
from the same database, which routes that cell's nets again too, at most three sessions. ``5c5773d``
keeps ``make -n`` from stamping a stage (a dry run of ``make final`` during this run's trial had stamped
its final stage as built).

Channel 0's tree
----------------

Leaf 26 is cut in two, and channel 0's skew is back under 80 ps: ``check_clock_tree`` gives 66.6 ps
(``ddr6400``, slow), 69.2 ps (``ddr4800``, slow), 73.5 ps (shift, slow) and 64.1 ps (shift, fast), against
81.6, 88.0, 96.1 and 92.7 ps in ``route-6``. Sign-off's ``clocks`` passes 27 of 27: the worst clock pin
slew is 42.193 ps at TT (``g_sub[1].u_cq.write_gray_q[2]``; 82.971 ps on leaf 26 in ``route-6``), and the
worst port skew 129.2 ps in shift at SS (at most 500). At global routing, with placement estimates, the
same check had read channel 0 at 62.2, 67.0, 71.0 and 69.7 ps on ``route-8``'s database (identical to this
run's through global routing) against 62.4, 67.2, 76.7 and 77.8 ps on ``route-6``'s.

Own checks
----------

Run beside the sign-off run in this run's checkout (``make CHECK_STAGE=6_final``, two groups), except
``scan`` (above) and ``check_names``, which ``68af0a6`` does not have and which ran at ``57845d4`` on this
database.

==========================  ======  ============================================================
check                       result  figures
==========================  ======  ============================================================
``check_floorplan``         pass
``check_clock_tree``        pass    channel 0 above; channel 1 at most 64.7 ps, core 54.8 ps,
                                    ring 7.5 ps; insertion 335.9 ps core (limit 350), 343.8 ps
                                    channel 0 (limit 380); DFI insertion match at most 22.7 ps
                                    (limit 25)
``check_gray_skew``         pass    spread at most 101.9 ps (limit 800)
``check_area``              pass    63.7% of the core; 12,032 um2 of cells and 4,963 of macros
``check_vt``                pass    SLVT share 5.6%
``check_names``             pass    no instance named like a net (179,654 instances with fill)
``scan``                    pass    16 chains, longest 1,032 flops
``scan_function``           pass
``xcheck``                  pass
``rate_switch``             pass
``rate_switch_netlist``     pass
``views``                   pass    all 15 views, one corner a session (25 items); shortest
                                    clock-to-output 182.5 ps fast against 328.3 ps slow
                                    (``ddr6400``, ``ddr4800``)
==========================  ======  ============================================================

Every ``_bad_input`` case that ran failed as it must.
