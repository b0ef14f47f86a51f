signoff-3: the whole sign-off run on route-3
============================================

``signoff run signoff/rra.toml -j 8 --record`` on the routed database of ``route-3``, with the ECO, as
``make signoff`` runs it at commit ``d1856cc``, with ``signoff/pending`` as it stood after ``route-2``.
It took 30 minutes and wrote its figures to ``signoff.csv``. Its lines, with the mutant survivors left
out (they are the five of ``bench.rst``), and the lock line left out: the checkout had no copy of the
lock beside it, so that check compared nothing and was not applicable::

    signoff 1.6d: rra (block, asap7); logs in build/signoff-full
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 49 s
            note: constant outputs that are listed: 12
            note: unread inputs that are listed: 30
    PASS  grid         7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 166 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 236 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    15 of 15 items passed, 270 s
            note: crossings inside fakeregfile_64x64, which takes unrelated clocks, are not seen
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  parasitics   3 of 3 items passed, 335 s
    PASS  electrical   19 of 19 items passed, 336 s
            note: neither Liberty nor the SDC limits fanout
    PASS  corners      14 of 14 items passed, 338 s
            note: one set of RC rules serves the slow and the fast corner
    OPEN  slack        53 of 54 items passed, 338 s
            fail hold/shift/FF: -0.016302 ns (at least 0), core_rst_n to u_core_reset_sync.meta_q$_DFF_P_/D; 1 of 19172 endpoints miss, by 0.0163 ns in all [open: route-2, shift mode only: hold -26.4 ps at FF at 3 scan-chain heads from scan_in; 145 port paths into scan flops' D pins (req_hdr, flit_ready, crd_rtn_num, sched_flush_don
            note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
            note: the worst paths are in build/signoff-full/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  macros       11 of 11 items passed, 367 s
    PASS  coverage     3 of 3 items passed, 439 s
            note: 6 points in constant functions, or in code that constants switch off, are not counted
    PASS  bench        19 of 19 items passed, 660 s
    PASS  power        7 of 7 items passed, 661 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    FAIL  rtl          7 of 8 items passed, 732 s
            fail pending/*: nothing fails under the pending row rra:rtl: remove the row
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 143 of 48365 compare points rest on 20000 random cycles (g_lane[0].u_lane.g_decoder[1].u_decoder.fault_q, g_lane[0].u_lane.g_decoder[1].u_decoder.hit_q[0], g_lane[0].u_lane.g_decoder[1].u_decoder.hit_q[1] and 140 more)
    PASS  routing      5 of 5 items passed, 953 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  ir           2 of 3 items passed, 1013 s
            fail pending/*: nothing fails under the pending row rra:ir: remove the row
            note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 19 pin shapes on M9
    PASS  gatesim      24 of 24 items passed, 1042 s
    PASS  drc          3 of 3 items passed, 1066 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 30501 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1180 s
    OPEN  clocks       24 of 27 items passed, 1815 s
            fail slew/ddr6400/TT: 128.08 ps (at most 60), g_sub[0].u_cq.u_pointer_sync.meta_q[0]$_DFF_P_/CLK; 43 of 14875 pins over [open: route-2: clock-pin slew 171.55 ps at TT against 60 ps on 30 of 14,855 clock pins, one leaf of the core tree (u_arb.land_read_address[3] and its neighbours); new in route-2, not diagnosed]
            fail slew/ddr4800/TT: 128.08 ps (at most 60), g_sub[0].u_cq.u_pointer_sync.meta_q[0]$_DFF_P_/CLK; 43 of 14875 pins over [open: route-2: clock-pin slew 171.55 ps at TT against 60 ps on 30 of 14,855 clock pins, one leaf of the core tree (u_arb.land_read_address[3] and its neighbours); new in route-2, not diagnosed]
            fail slew/shift/TT: 128.08 ps (at most 60), g_sub[0].u_cq.u_pointer_sync.meta_q[0]$_DFF_P_/CLK; 43 of 14875 pins over [open: route-2: clock-pin slew 171.55 ps at TT against 60 ps on 30 of 14,855 clock pins, one leaf of the core tree (u_arb.land_read_address[3] and its neighbours); new in route-2, not diagnosed]
    PASS  constrained  26 of 26 items passed, 1815 s
    PASS  exceptions   3 of 3 items passed, 1815 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/rra_shift.sdc:44
    PASS  sdc          36 of 36 items passed, 1821 s
            note: the design's flow.sdc names constraints/rra_flow.sdc, which the main [[mode]] does not list
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_return_lines_per_kcycle=800 bench_read_latency_margin_ps=2144 synth_cells=73063 die_area_um2=28442 core_area_um2=26678 cell_area_um2=11739 wire_length_um=6.3135e+05 power_mw=201.66 period_ns=0.88889 setup_slack_ns=0.022848 hold_slack_ns=-0.016302 timed_endpoints=95935 exceptions=52 excepted_endpoints=14337 max_del
    SIGNOFF FAIL rra (not signed off): 23 passed; failed: rtl, ir; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

What the verdict means
----------------------

``rtl`` and ``ir`` are listed as failed only because their rows from ``route-2`` were still pending with
nothing failing under them. Both rows are removed. Every register now has its partner in the RTL
comparison (``tag_head_q`` is kept), and the static drop is 1.54% on VDD (10.8 mV) and 1.40% on VSS
against 2.5%. Two items are open:

* ``slack``: one hold endpoint of the shift mode at the fast corner, -16.3 ps from ``core_rst_n`` into
  ``u_core_reset_sync.meta_q$_DFF_P_/D``. The flop's clock comes through ``clknet_leaf_307_core_clock``
  81 ps after the port's reference pin, with 127.5 ps of slew, because that leaf's 30 sinks spread from
  x = 53.1 to 99.8 um across the ``g_sub[1]`` bank 0 and 1 pair. The tree stage's shift repair met the
  path on placement estimates, and the ECO leaves port paths into D pins out, so nothing mended it after
  routing.
* ``clocks``: 43 of 14,875 clock pins over 60 ps of slew at TT, worst 128.08 ps at
  ``g_sub[0].u_cq.u_pointer_sync.meta_q[0]$_DFF_P_/CLK`` on the same leaf. The leaf split of the tree
  stage took 8 leaves but not this one. Why it was passed over was not established.

Worst slack by clock
--------------------

In ps, from the reports of ``timing/MODE/CORNER``. ``path`` is the group of the ``set_max_delay`` bounds
of the crossings.

=============  ============================================  ============================  ==============
mode, corner   setup                                         hold                          hold, SS
=============  ============================================  ============================  ==============
ddr6400, SS    core +22.8, mema +131.0, ring +1,596.3,                                     +29.2
               path +226.1
ddr6400, FF    core +190.8, mema +297.1                      core +7.6, mema +7.4,
                                                             ring +10.4, memb +12.2
ddr4800, SS    core +22.8, memb +338.2                                                     +29.2
ddr4800, FF    core +190.8, memb +505.8                      memb +1.7, core +7.6
shift, SS      scan +700.7, path +549.6                                                    +18.1
shift, FF      scan +774.5                                   scan -16.3 (1 endpoint)
=============  ============================================  ============================  ==============

The worst core setup path runs from ``sched_ready`` into ``u_req.sched_addr[32]$_DFFE_PP_`` (+22.8 ps,
+44.3 ps in ``signoff-2``). Its input budget is the flit output's 356 ps, and the shift-mode hold repair
took about 2 ps of it in the tree stage.

Before and after
----------------

=======================  =====================================  ===================================
item                     ``signoff-2`` (``route-2``)            ``signoff-3`` (``route-3``)
=======================  =====================================  ===================================
verdict                  21 passed; open slack, clocks, ir,     23 passed; open slack, clocks; rtl
                         rtl                                    and ir fail only on stale rows
shift hold, FF           -30.0 ps; 3 chain heads, 4 outputs,    -16.3 ps; 1 endpoint
                         145 port paths into D pins
functional setup, SS     +44.3 ps                               +22.8 ps
functional hold, FF      +4.0 ps                                +1.7 ps
clock-pin slew, TT       171.55 ps on 30 pins                   128.08 ps on 43 pins
static drop              3.19% VDD                              1.54% VDD, 1.40% VSS
RTL comparison           40 of 14,900 registers differ          every register matches
DRC                      none beyond a stock block's            none beyond a stock block's
power                    200.9 mW                               201.7 mW
wire                     614,751 um                             631,352 um
=======================  =====================================  ===================================
