route-4: the third closure attempt, from a clean checkout
=========================================================

The closing run of the closure work on ``route-3``'s misses. ``make signoff`` was started in a clean
checkout of ``3e6299e`` on 8 threads with an empty ``build/``, and ran synthesis, floorplan, placement,
clock trees, global and detailed routing and the final stage with the ECO there (2 h 38 min). Its
sign-off run was stopped as it began, because ``signoff/pending`` still held the rows of ``route-3``'s
slack, clock-pin slew and channel 0 skew. ``signoff run --only slack,clocks`` and ``make
check_clock_tree`` were run on the final database to read what was still open, and commit ``cd6e31d``
changed ``signoff/pending`` alone. ``make signoff`` was started again in the same checkout, pulled to
``cd6e31d``: every flow stage was reused, since no input of any stage changed by a byte, and the whole
``signoff run --record`` and every own check ran at ``cd6e31d``. So the database was built at
``3e6299e`` and judged at ``cd6e31d``; no single run covers both at one commit. A first start of the
clean checkout at ``124339f`` had stopped in the tree stage's functional check (``cts-6.rst``).

Fixes in this run, against ``route-3`` (``cts-6.rst``):

* leaves whose sinks span more than 55 um are cut into two groups, each on its own leaf buffer;
* the ECO keeps the shift-mode hold checks from the resets and ``rate_ack`` into D pins;
* the tree stage's functional check fails on the flow's margin, not on a 5 ps drop.

Stages
------

==============  ==========  =====================================================================
stage           time        result
==============  ==========  =====================================================================
synthesis       2 min       as ``route-3`` (same RTL and script)
floorplan       1 min
placement       14 min      as ``route-3``: same cell counts and HPWL
clock tree      12 min      no delay buffer in a channel tree; 12 channel branch buffers moved by
                            11.5 to 49.2 um; 8 leaves split at a register-file pair and 3 spread
                            leaves cut in two (306, 27 and 307); 2,736 hold buffers in the
                            functional repair; shift-mode passes of 197 and 2,723 buffers;
                            functional setup 39.6 to 10.8 ps, hold 8.9 to 10.0 ps
global route    13 min      no overflow (M2 49.7%, M3 43.2%, M4 32.7%, M5 17.3%, M6 24.3%,
                            M7 3.2%), 511 hold buffers
detailed route  71 min      31,821 violations after the first pass, then 4,425, 3,600, 130, 9, 0;
                            629,622 um of wire, 910,745 vias, 28.4 GB
ECO             36 min      shift mode before the ECO: hold +3.5 ps worst with port paths into D
                            pins left out but those from the resets and ``rate_ack``; 263
                            endpoints under the 10 ps margin, 263 ``BUFx2``; 482 abutting cells,
                            1,156 nets routed again; 3,701 violations after the first pass, then
                            232, 103, 7, 0 (23 min); no DRT-1231
final report    4 min       extraction, final report and GDS of the ECO's database
==============  ==========  =====================================================================

The core reset synchronizer's path from ``core_rst_n``, the one shift hold miss of ``route-3``, holds
by 16.5 ps at FF on the final database (``report_checks`` under the shift SDC with sign-off's FF
parasitics, in a session of its own), the other resets' and ``rate_ack``'s paths by 11.7 ps and more.
With leaf 307 cut in two, ``u_core_reset_sync.meta_q`` is on the new leaf of the group west of the
register-file pair.

Shift-mode hold and slew after routing
--------------------------------------

The sign-off run (``signoff-4.rst``) finds two misses. Shift-mode hold fails on 288 port paths into
scan flops' D pins at FF (-12.5 ps worst, ``dfi0_rddata_valid[3]`` into ``g_sub[0].u_rx.valid_q[3]``) and
on 14 at TT (-4.1 ps). The scan leg's one wire from the port's buffers to the two channel roots took
52.5 and 75.0 ps at FF, against 35.6 and 50.4 ps in ``route-3``, and every port is timed against the mean
``scan_clk`` arrival; the trees below the roots are within 1 ps of ``route-3``'s. The ECO leaves paths
from functional inputs into D pins alone, and the tree stage had repaired them on estimates (pass 2:
2,723 buffers). Liberty's slew limit fails on 18 pins of one 66-load net at FF and on the ``scan_mode``
select at channel 1's root at SS. Both are open in ``signoff/pending``.

Own checks on the routed database
---------------------------------

``make signoff`` ran every own check after the sign-off run, with ``CHECK_STAGE=6_final``, at
``cd6e31d``.

==========================  ======  ============================================================
check                       result  figures
==========================  ======  ============================================================
``check_floorplan``         pass    pins, keep-outs, macro orientation, 16 chains, routing layers
``check_clock_tree``        pass    skew at most 77.1 ps (channel 0, ``shift``, slow), channel 1
                                    at most 75.2 ps, core 63.7 ps, ring 11.5 ps; insertion
                                    343.0 ps core (limit 350), 340.0 ps memory (limit 380); DFI
                                    insertion match 21.7 ps (limit 25)
``check_gray_skew``         pass    Gray pointer arrival spread at most 91.6 ps (limit 800)
``check_area``              pass    die 206.55 by 137.70 um, 28,441.9 um2; 63.1% of the core
                                    (cells 11,878.6 um2, macros 4,962.5 um2)
``check_vt``                pass    SLVT share 5.7% of 79,473 cells (limit 25%)
``scan``                    pass    16 chains of 346 to 1,032 flops shifted on the routed netlist
``scan_function``           pass    no scan flop's next state depends on D while SE is 1
``xcheck``                  pass    64 samples of 6 control outputs after reset, none unknown
``rate_switch``             pass    202 switches, 24,240 lines, shortest phase 625 ps at both muxes
``rate_switch_netlist``     pass    the same figures on the routed netlist of ``route-4`` at zero delay
                                    (``results_netlist.txt``, written again under the run's name)
``views``                   pass    all 15 views, one corner a session; 2,185 pins in each Liberty
                                    view match the abstract; shortest clock-to-output 183.2 ps fast
                                    against 329.0 ps slow (``ddr4800``)
==========================  ======  ============================================================

Every ``_bad_input`` case failed as it must. In shift the channel trees' insertion rose to 407.7 and
418.3 ps (slow; 390.1 and 381.3 ps in ``route-3``), which has no bound; the DFI insertion match rose
from 17.0 to 21.7 ps.

The ``drc`` check was also run with ``--seed 2`` on this database, which draws another 59 of the die's
294 windows. It passed, with 30,941 markers in 17 rules that stock blocks break too and none in any
other rule. The default draw had 30,196 markers in 18 such rules and none in any other.
