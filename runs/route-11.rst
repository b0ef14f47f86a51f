route-11: the counter snapshot repair, and the added clock buffers fed from the nearest leaf feed
==============================================================================================

A closing run on a new machine, 8 threads, in a clean clone with an empty ``build/``, started 17:19 UTC.
Against ``route-10`` (``route-10.rst``) it differs by the RTL repair of the counter snapshot through a
core reset (``86a218e``), by the tree stage's choice of feed net for the buffers that it adds, with the
clock-net slew check at the end of global routing (``0d360bb``), and by the setup ECO at the end of the
final stage (``2a1bb7e``). The stages ran as follows:

* synthesis, floorplan and placement by ``make place`` at ``86a218e``, then the tree stage, global and
  detailed routing by ``make route`` at ``0d360bb``;
* ``make signoff`` at ``040a72b`` (same stage keys: the commits between change only the bench, the
  documents and a crossing entry's reason), which found the stages up to routing unchanged and built
  the final stage with the flow of that commit; its sign-off run was stopped after about 18 minutes, once
  the final stage's functional check had read -0.1 ps of setup;
* the setup ECO of ``2a1bb7e``, then the final report and GDS, then the functional check, by the
  commands that ``make`` gives for them at ``2a1bb7e`` (``flow/flow.mk``, ``final_steps``), on that
  final database;
* the whole sign-off run and every own check by their own commands, side by side, on the result.

``signoff/pending`` held route-10's two rows throughout.

Stages
------

==============  ==========  =====================================================================
stage           time        result
==============  ==========  =====================================================================
synthesis       4 min       73,054 cells
floorplan       2 min       the clock layer range stored in the database is M4 to M7
placement       15 min      repair found 174 nets over the fanout limit and put in 2,428 buffers
                            on 269 nets
clock tree      23 min      ten leaves split: seven at a register-file pair, three over the
                            45 um bound (leaves 294, 292 and 308, 48.7 to 73.2 um); the 10 split
                            buffers and 42 register-file clock buffers stand 2.9 to 55.5 um from
                            the driver of the feed net that each takes; functional setup 32.8 ps
                            before the shift hold repair and 16.1 ps after it, hold 10.0 ps
global route    16 min      no overflow, 807,363 um; 55 slew buffers on 30 nets, 15 cells
                            resized; setup repair on 43 endpoints; hold repair on 373 endpoints
                            ended at +10.0 ps (no RSZ-0064); clock nets' load slew: worst 100.8 ps
                            of 663 (``u_clock_mux1.u_merge.u_cell/A1``), no core feed net over
                            73.4 ps
detailed route  103 min     32,522 violations after the first pass, then 5,336, 4,130, 237, 6, 2,
                            2, 0; peak 28.1 GB; 655,361 um
final           38 min      fill, first extraction; functional room: setup -0.1 ps, hold +2.1 ps;
                            both ECO rounds found no shift hold endpoint under 0 ps and no pin
                            over the slew or capacitance limit, and changed nothing
setup ECO       14 min      6 cells to SLVT; functional setup -0.1 to +15.0 ps, hold +2.1 ps
                            unchanged; final report and GDS again
==============  ==========  =====================================================================

The feed nets
-------------

In ``route-10`` the register-file clock buffers and a cut leaf's far group took the net ahead of the
leaf that they stood nearest to or came from, and one net, ``clknet_5_17__leaf_core_clock``, carried
a far group and three register-file clock buffers over 70 by 52 um. Here each takes the net ahead of
the leaf buffer of its own tree whose driver is nearest, and the tree stage prints the distance::

    clkbuf_split_8 fed from clknet_5_20__leaf_core_clock, 24.6 um from its driver
    g_sub\[2\].u_landing.g_bank\[0\].u_ram.u_macro/rclk: clkbuf_macro_21 fed from clknet_5_16__leaf_core_clock, 40.3 um from its driver

The clock-net check at the end of global routing (``reports/grt_clock_slew.txt``) read::

       100.8 ps  net13765  u_clock_mux1.u_merge.u_cell/A1
        80.5 ps  net13766  u_clock_mux1.u_merge.u_cell/B1
        73.4 ps  clknet_5_1__leaf_core_clock  clkbuf_macro_5/A
        71.5 ps  clknet_5_0__leaf_core_clock  clkbuf_macro_1/A

against 166.6 ps for ``clknet_5_17`` in the global-route reading of ``route-10``'s database (there by a
separate session, since the check did not exist). ``clknet_5_17`` reads 66.8 ps here.

The setup ECO
-------------

The final stage's functional check read -0.1 ps of setup at the slow corner on the flow's extraction,
on the input ``flit_ready`` into ``u_packer.skid_q[25]``: the input's tree under the 32-load limit ran
through a ``BUFx2`` in LVT with 142.0 ps of delay. ``flow/eco_setup.tcl`` swapped the six cells of that
path that are neither flops, clock cells nor hold buffers to their SLVT flavour, which has the same
footprint and pins, and the check then read +15.0 ps, with hold unchanged at +2.1 ps::

    setup -0.1 -> 15.0 ps, hold 2.1 -> 2.1 ps
    place11272  BUFx2_ASAP7_75t_L  BUFx2_ASAP7_75t_SL
    place11282  BUFx5_ASAP7_75t_L  BUFx5_ASAP7_75t_SL

The same script had been tried first on a copy of the final database, with the same result.

Sign-off and own checks
-----------------------

The whole sign-off run on this database ends ``SIGNOFF PASS rra: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record`` (``signoff-11.rst``). A first sign-off run, stopped
after ``electrical`` and ``slack`` had reported, found nothing failing under the two rows of
``signoff/pending`` and asked for their removal; they were removed at ``1cb6f58`` and the run was
started again.

=========================  ======  ============================================================
check                      result  figures
=========================  ======  ============================================================
``slack``                  pass    setup +15.1 ps at SS (``flit_ready`` into
                                   ``u_packer.flit_data[276]``); hold +2.1 ps at FF (the scan link
                                   ``g_sub[0].u_cq.entries_q[19][3]`` into ``entries_q[17][3]``),
                                   +11.5 ps at TT, +24.5 ps at SS
``electrical``             pass    no pin over a limit (two clock-buffer inputs at 328.2 ps in
                                   ``route-10``)
``clocks``                 pass    27 of 27; worst clock-pin slew 41.767 ps at TT
``ir``                     pass    1.55% (10.8 mV) VDD, 1.36% VSS
``drc``                    pass    30,829 markers in 18 rules that stock blocks break too, default draw;
                                   second draw (``--seed 2``, ``--only drc``): 30,764 in 18 such rules
``power``                  pass    202.13 mW
``check_clock_tree``       pass    core skew 52.6 ps slow, 44.2 ps fast; core insertion 336.9 ps;
                                   channels' skew at most 64.5 ps, insertion at most 330.4 ps; ring
                                   11.9 ps; DFI insertion match at most 24.3 ps (at most 25)
``check_gray_skew``        pass    at most 89.6 ps
``check_area``             pass    63.5% of the core; 11,981.8 um2 of cells and 4,962.5 of macros
``check_vt``               pass    SLVT 5.5% of cells
``check_names``            pass    180,980 instances, 84,274 nets, none named like a net
``scan``                   pass    16 chains, longest 1,032 flops
``rate_switch_netlist``    pass    shortest phase 625 ps at both muxes, 250,831 phases each
``views``                  pass    25 items; shortest clock-to-output 187.1 ps fast, 339.2 ps slow
=========================  ======  ============================================================

``check_floorplan``, ``xcheck``, ``rate_switch``, ``scan_function`` and every ``_bad_input`` case
ran too: the checks pass and every bad input fails as it must. The own checks ran by
``make -o final CHECK`` with ``CHECK_STAGE=6_final``, one after another, beside the sign-off run.

What was not done
-----------------

The final stage at ``2a1bb7e`` has not been run by ``make`` from its start: here its last steps
(the setup ECO, the final report and GDS, the functional check) were run by their commands on the
database that the final stage of ``040a72b`` had finished, which is the database that the new stage
reaches after its second ECO round. The
tree-stage figures of ``check_clock_tree`` (estimates: core insertion 364.2 ps, DFI match 27.6 ps) were
read on ``4_cts.odb`` while routing ran, and do not count; the final figures above do.
