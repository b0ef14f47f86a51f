route-3: the closure fixes, from a clean checkout
=================================================

The release database. ``make signoff`` was started in a clean checkout of ``0dce8d1`` (8 threads, an
empty ``build/``). Synthesis, floorplan, placement, clock trees, global and detailed routing ran there to
the end, and the final stage stopped in the ECO: its detailed routing finished with 0 violations and then
failed to write its marker file (ODB-0269), because the report path reached the router unsubstituted.
Commit ``d1856cc`` fixed that line of ``flow/eco.tcl`` alone, and ``make signoff`` was started again in
the same checkout, pulled to ``d1856cc``. The stages up to detailed routing were not rebuilt, since
their inputs are byte for byte those of ``0dce8d1`` and their keys did not change; the final stage, the
whole ``signoff run`` and every own check ran at ``d1856cc``.

Stages
------

==============  ==========  =====================================================================
stage           time        result
==============  ==========  =====================================================================
synthesis       2 min       ``tag_head_q`` kept in all four receive ports
floorplan       1.3 min     register-file grid with M6 and M7 straps
placement       14 min
clock tree      9 min       no delay buffer in a channel tree; 12 channel branch buffers moved by
                            11.5 to 49.2 um; 8 leaves split at a register-file pair; 2,795 hold
                            buffers in the functional repair; shift-mode passes of 194 and 2,597
                            buffers; functional setup 25.0 to 23.1 ps, hold 9.8 to 10.0 ps
global route    10.3 min    no overflow (M6 24.3%, M7 3.1%), 534 hold buffers, no setup violation
detailed route  63 min      31,222 violations after the first pass, then 4,566, 3,818, 181, 31,
                            4, 0; 631,091 um of wire, 911,387 vias, 28 GB
ECO             28 min      shift mode before the ECO: hold +4.7 ps worst (port paths into D pins
                            left out); 304 endpoints under the 10 ps margin, 304 ``BUFx2`` cells;
                            567 abutting cells, 1,332 nets routed again; 3,647 violations after the
                            first pass, then 28, 3, 3, 0; no antenna violation
final report    4 min       extraction, final report and GDS of the ECO's database
==============  ==========  =====================================================================

The placement, tree and global-route figures are those of ``cts-5`` exactly: same cell counts, same
repairs, same track usage. A trial of the same ECO script on ``route-2``'s database (before the list fix)
was stopped at its 29-minute limit in the second pass of detailed routing, with no DRT-1231 by then; the
retry on DRT-1231 has not been exercised on any database.

Own checks on the routed database
---------------------------------

``make signoff`` ran every own check after the sign-off run, with ``CHECK_STAGE=6_final``.

==========================  ======  ============================================================
check                       result  figures
==========================  ======  ============================================================
``check_floorplan``         pass    pins, keep-outs, macro orientation, 16 chains, routing layers
``check_clock_tree``        fail    channel 0 tree skew 81.0 ps in ``shift`` at the slow corner
                                    against 80 ps (77.8 ps in ``ddr4800``, 72.4 ps in
                                    ``ddr6400``); channel 1 53.7 to 68.7 ps; core 69.1 ps;
                                    insertion 349.4 ps core (limit 350), 355.8 ps memory (limit
                                    380); DFI insertion match 17.0 ps (limit 25)
``check_gray_skew``         pass    Gray pointer arrival spread at most 92.1 ps (limit 800)
``check_area``              pass    die 206.55 by 137.70 um, 28,441.9 um2; 63.1% of the core
``check_vt``                pass    SLVT share 5.7% of 79,548 cells (limit 25%)
``scan``                    pass    16 chains of 346 to 1,032 flops shifted on the routed netlist
``scan_function``           pass    no scan flop's next state depends on D while SE is 1
``xcheck``                  pass    64 samples of 6 control outputs after reset, none unknown
``rate_switch``             pass    202 switches, 24,240 lines, shortest phase 625 ps at both muxes
==========================  ======  ============================================================

Every ``_bad_input`` case failed as it must. Channel 0's latest sink is
``g_sub[1].u_rx.land_write_data[312]$_DFF_N_`` (390.1 ps), a falling-edge flop, and its earliest
``g_sub[0].u_cq.entries_q[19][1]$_DFFE_PP_`` (309.1 ps). On the falling edge the channel trees arrive 30
to 45 ps after the rising edge, most of it before the first tree buffer (``route-2``'s diagnosis), and
that offset sets the 1.0 ps miss.
