route-5: the fourth attempt on shift-mode hold and the first on slew
=====================================================================

The closing run of the attempts on ``route-4``'s two misses (``eco-1.rst``). ``make signoff`` was started
in a clean checkout with an empty ``build/`` on 8 threads, three times:

* At ``6b98dc3`` it stopped in the tree stage's functional check: the last shift pass put two ``BUFx2``
  on ``sched_ready``, and functional setup fell from 39.4 to 6.5 ps against the flow's 10 ps margin.
  ``c0ae71d`` added the functional setup repair after the shift passes; on that database it resized one
  cell and left 21.5 ps, and a shift pass on its result found nothing under 10 ps.
* At ``c0ae71d`` the tree stage passed; the run was stopped in global routing to take ``a34f71e``, the
  second ECO round that ``eco-1.rst`` showed to be needed.
* At ``a34f71e`` it ran synthesis to detailed routing (2 h 10 min). In the final stage the ECO met
  DRT-1231 at ``u_packer.flit_data[249]/SE``, and its retry, which stripped that cell's nets and routed
  them without new guides, stayed at 1,953 violations (928 shorts, 732 end-of-line keep-outs) for 60
  passes; the ECO then wrote its database regardless. The run was stopped. ``97aa9b2`` gives the
  stripped nets a new global route and makes the ECO fail unless detailed routing ends with no
  violation. The new count check fails on that run's ECO log (``detailed routing left 1953 violations``)
  and passes on ``eco-1``'s second round.

The same checkout was then pulled to ``97aa9b2``, which changed only ``flow/eco.tcl``, and ``make
signoff`` started again. Synthesis to detailed routing were reused, since no input of those stages had
changed by a byte, and the final stage started again at ``97aa9b2``. It did not end: the ECO met the
same DRT-1231, and the run was stopped in the retry, which could not end in the time left (below). No
sign-off run, second DRC draw or own check ran on a final database of ``route-5``.

Fixes in this run, against ``route-4``:

* each clock root takes the inverted ``scan_mode`` select from an ``INVx2`` beside it;
* the tree stage repairs port paths into D pins with 30 ps first where the input has 200 ps or more of
  functional setup, then every port path with 10 ps, then functional setup again with the delay cells
  held;
* the ECO reads the extraction before the SDC, repairs slew to 90% of the limit on extracted parasitics,
  delays port paths into D pins from inputs with 200 ps or more of functional setup on the routed
  database, routes the nets of resized cells again, runs a second round on the new extraction, gives
  the nets of a DRT-1231 retry a new global route and must end with no routing violation; a functional
  check on the final extraction follows.

Stages
------

==============  ==========  =====================================================================
stage           time        result
==============  ==========  =====================================================================
synthesis       2 min       as ``route-4``
floorplan       2 min
placement       15 min      as ``route-4``
clock tree      17 min      as ``route-4``, and the four local ``scan_mode`` inverters; 2,716 hold
                            buffers in the functional repair; shift passes of 197 buffers
                            (registers), 5,189 (port paths into D pins of the 1,479 inputs with
                            room, 30 ps: worst -22.0 to +29.5 ps) and 6 (every port path);
                            functional setup 39.4 to 6.5 ps, then 21.5 ps after the repair (one
                            cell resized); hold 8.9 to 10.0 ps
global route    14 min      no overflow (M2 50.2%, M3 44.0%, M4 33.4%, M5 18.7%, M6 25.5%,
                            M7 3.3%), 36 buffers in the slew repair, 518 hold buffers
detailed route  80 min      33,470 violations after the first pass, then 5,293, 4,788, 353, 20,
                            5, 5, 8, 0; 646,356 um of wire, 938,162 vias, 28.3 GB
final, first    55 min      fill, first extraction; the ECO as in ``eco-1``; stopped (below)
final, second   59 min      fill and first extraction as in the first; the ECO as in the first
                            until DRT-1231; stopped in the retry (below)
==============  ==========  =====================================================================

The final stage
---------------

On the routed database with its first extraction, ``flow/eco_room.tcl`` measured functional setup at
+45.1 ps and hold at +3.3 ps under the flow SDC, and 103 of 1,516 inputs under 200 ps of setup (62 on
``route-4``'s database: the 30 ps pass took from more ``req_hdr`` bits). The ECO's view of shift mode
before it changed anything, with the extraction read before the SDC and the port paths of those 103
inputs into D pins left out, was hold +3.3 ps worst: the tree stage's 30 ps pass had left no path of the
288 that failed in ``route-4`` under zero. From ``6_0_eco.log``, in both starts of the final stage::

    ECO: 103 of 1516 inputs have less than 200 ps of functional setup, and their port paths into D pins keep no hold check here
    worst slack min 3.3
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0046] Found 267 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 267 hold buffers.
    ECO: 270 cells added (BUFx2_ASAP7_75t_R 267 BUFx16f_ASAP7_75t_R 3), 500 neighbours, 1216 nets to route again
    [ERROR DRT-1231] Pin u_packer.flit_data\[249\]$_DFFE_PP_/SE does not have access point
    ECO: DRT-1231 at u_packer.flit_data\[249\]$_DFFE_PP_/SE, its cell's nets are routed again

The first detailed routing stopped with DRT-1231 seven minutes in, during its first pass. In the first
start the retry, without new guides for the stripped nets, went from 6,013 violations to 2,222, 2,112,
1,970 and then 1,953 for 60 passes (928 shorts, 732 end-of-line keep-outs, 162 metal spacings; 1,225 on
M2 and 502 on M3, spread over the whole width of the die), and the ECO wrote the database. In the second start, at ``97aa9b2``, the
retry with a new global route had 14,709 violations at 70% of its first pass, 15 minutes in. Its first pass ended at 35,451 violations, 51 minutes into the ECO, and the run was stopped there, since it
could not end in the time left; the retry's convergence with new guides is not known. Neither start
reached the second ECO round, the final report, the GDS, the sign-off run or the own checks.

Sign-off on the routed database before the ECO
----------------------------------------------

The final stage's first extraction had written ``6_final.odb`` of the routed, filled database before the
ECO changed anything. ``signoff run --only slack,electrical -j 3`` was run on a copy of it (``-D
results=``, at ``97aa9b2``, beside the ECO's retry)::

    PASS  electrical   19 of 19 items passed, 586 s
    PASS  slack        54 of 54 items passed, 588 s
    figures: period_ns=0.88889 setup_slack_ns=0.045328 hold_slack_ns=0.003287

=========  ==============  ==============  ==============
mode       corner          setup (ps)      hold (ps)
=========  ==============  ==============  ==============
ddr6400    SS / TT / FF    45.3 / 146.9 /  28.2 / 12.7 /
                           195.4           3.3
ddr4800    SS / TT / FF    45.3 / 146.9 /  28.2 / 12.7 /
                           195.4           3.3
shift      SS / TT / FF    543.5 / 545.2   28.2 / 12.7 /
                           / 550.7         3.3
=========  ==============  ==============  ==============

Both misses of ``route-4`` are met on this database: no port path into a D pin fails hold in shift at
any corner (the worst shift hold at FF, +3.3 ps, is a chain link from ``g_sub[1].u_rx.land_write_data[315]``
to ``[303]``), and no pin is over Liberty's slew limit at any corner, the ``scan_mode`` select at the
roots included. So the tree-stage half of the change met both on its own, and it was the ECO, which pads
every shift hold path under 10 ps and then met DRT-1231, that kept the run from its end. This is a
check of two classes on an intermediate database of the flow, not a closing run: the other checks were
not run on it, and ``make final`` at ``97aa9b2`` does not end in it.

Next: a closing run in which the ECO cannot make a passing database worse, for instance one that
repairs only what fails under sign-off's view and, where DRT-1231 appears, strips the nets of the
cells in the rows above and below the new cells too, or ends without the ECO's routing when it does not
converge; then the whole sign-off run, the second DRC draw and every own check on one database.
