eco-1: the slew and port-path ECO tried on route-4's routed database
=====================================================================

After ``route-4`` two misses were open: shift-mode hold on 288 port paths into the receive registers'
D pins (-12.5 ps at FF) and Liberty's 320 ps slew limit on 19 pins (``signoff-4.rst``). This record
holds the fourth attempt on the first and the first attempt on the second, tried on ``route-4``'s
database before the closing run ``route-5`` rebuilt them from a clean checkout.

The trial ran in a working copy of ``6b98dc3`` with ``route-4``'s flow results up to ``5_route.odb``:
``make final_steps`` at 6 threads (fill, first extraction, ``flow/eco_room.tcl``, ``flow/eco.tcl``, final
report, GDS, and the functional check on the final extraction) took 63 minutes, 40.5 of them in the
ECO's detailed routing. The tree-stage changes of ``6b98dc3`` (the local ``scan_mode`` inverters and the
30 ps port pass) need a new tree and routing, so this trial does not contain them; they were first built
in ``route-5``.

The ECO read the SDC before the parasitics
------------------------------------------

The shift SDC times every port against the mean ``scan_clk`` arrival, which it takes from the timer
when it is read. The ECO of ``route-3`` and ``route-4`` read it before the extraction, so the reference
register was chosen on arrivals without wires. A probe session on ``route-4``'s final database with
sign-off's FF extraction, in that order, found 951 port paths into D pins failing hold in shift, worst
-23.6 ps; read with the extraction first, as sign-off does, it found sign-off's 288 paths and -12.5 ps
(``dfi0_rddata_valid[3]`` into ``g_sub[0].u_rx.valid_q[3]``). Every session of the flow that reads an
extraction now reads it before the SDC.

Functional room of the inputs
-----------------------------

A probe of ``route-4`` at SS with sign-off's extraction gave the 288 failing ports 439.8 ps or more of
functional setup in ``ddr6400`` (``dfi3_rdtag_slot[2]``) and 670.1 ps or more in ``ddr4800``. Delay on
them in shift costs the functional modes nothing that matters. ``flow/eco_room.tcl`` now measures each
input's setup slack under the flow SDC on the routed database, and the ECO keeps the hold check of the
port paths into D pins only for inputs with 200 ps or more (and, as before, the resets and
``rate_ack``). In the trial 62 of 1,516 inputs fell under 200 ps: ``flit_ready`` (41.2 ps),
``sched_ready`` (65.0), ``sched_flush_done`` (72.0), ``req_valid`` (162.4), 25 bits of ``req_hdr`` between
169.6 and 199.3 ps, ``scan_mode``, ``core_clk`` and ``mema_clk``, and ``req_hdr[66]`` to ``req_hdr[95]``, which
reach no register and for which the timer gives -695.8 ps with no path.

The ECO on route-4
------------------

From ``6_0_eco.log``::

    ECO: 62 of 1516 inputs have less than 200 ps of functional setup, and their port paths into D pins keep no hold check here
    worst slack min -12.1
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
    [INFO RSZ-0046] Found 1140 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1427 hold buffers.
    ECO: 1430 cells added (BUFx2_ASAP7_75t_R 1427 BUFx16f_ASAP7_75t_R 2 BUFx12f_ASAP7_75t_R 1), 2308 neighbours, 4898 nets to route again

Detailed routing went from 10,511 violations to 918, 456, 7, 4, 4 and 0, with no DRT-1231. The
functional check on the final extraction read setup 41.2 ps before the ECO and 40.0 ps after, hold 3.1
and 8.1 ps, and passed. With ``SETUP_SLACK_MARGIN=45`` on the same database it stopped, as it must::

    Error: setup_check.tcl, 46 the shift-mode hold repair took 1.3 ps of functional setup, leaving 40.0 ps

``signoff run --only slack,electrical`` on the result (``signoff-eco1``, with ``route-4``'s pending rows
still in place):

* slack: every item passed but the pending row, which sign-off asked to remove (``nothing fails under
  the pending row rra:slack``); setup +40.3 ps, hold +3.1 ps over every mode and corner.
* electrical: 25 pins over 320 ps at FF, 10 at TT and 11 at SS, worst ``_067791_/B2`` at 346.3 ps. The
  66-load net of ``route-4`` was repaired. At SS ``u_clock_mux1.u_scan.u_cell/A2`` stayed at 331.5 ps,
  since the trial keeps ``route-4``'s tree. The other pins all hang on ``net8960``, which
  ``place8961`` (``BUFx10``) drives to 60 loads: in ``route-4`` every one of them was under 256 ps, and the
  ECO routed the net again because some of its loads abut new buffers.

So a large first round can break slew on nets that it routes again, after its own slew repair has run.
``a34f71e`` gives the final stage a second round of the same ECO on the final report's new extraction.

Second round on the trial's result
----------------------------------

The same ECO, run again on that result with the final report's new extraction (``6_0_eco_2.log``)::

    worst slack min 3.5
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    [INFO RSZ-0046] Found 62 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 62 hold buffers.
    ECO: 63 cells added (BUFx2_ASAP7_75t_R 62 BUFx16f_ASAP7_75t_R 1), 121 neighbours, 292 nets to route again

Detailed routing went from 1,297 violations to 86, 47, 2, 2 and 0 in 36.6 minutes, with no DRT-1231;
the round with its final report took about 45 minutes. ``signoff run --only slack,electrical`` on the
result (``signoff-eco1b``):

* slack: every item passed but the stale pending row; setup +40.3 ps, hold +9.4 ps over every mode and
  corner.
* electrical: one pin over the limit, ``u_clock_mux1.u_scan.u_cell/A2`` at 331.8 ps at SS, in every
  mode. The ECO's slew repair does not take the ``scan_mode`` select, which every mode holds constant;
  the tree stage's local inverters of ``6b98dc3`` are what remove it, and the trial keeps ``route-4``'s
  tree.

Both rounds are in ``make final`` from ``a34f71e``; the tree-stage half is in ``route-5.rst``.
