signoff-1: the whole sign-off run on route-1
============================================

``signoff run signoff/rra.toml -j 8 --record`` on the routed database of ``route-1``, at commit
``04724a9`` (SDC and configuration as at ``5f91fa9``). It took 28 minutes and wrote its figures to
``signoff.csv``. Its lines, with the per-corner slew and slack lines and the mutant survivors left
out (those are in ``route-1.rst`` and ``bench.rst``)::

    signoff 1.6d: rra (block, asap7); logs in /var/cache/rra/build/signoff-full
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 49 s
            note: constant outputs that are listed: 12
            note: unread inputs that are listed: 30
    PASS  grid         7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 168 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 241 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    15 of 15 items passed, 264 s
            note: crossings inside fakeregfile_64x64, which takes unrelated clocks, are not seen
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  parasitics   3 of 3 items passed, 316 s
    FAIL  electrical   10 of 19 items passed, 316 s
            note: neither Liberty nor the SDC limits fanout
    FAIL  slack        43 of 54 items passed, 322 s
            note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
            note: the worst paths are in /var/cache/rra/build/signoff-full/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  corners      14 of 14 items passed, 322 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       11 of 11 items passed, 376 s
    PASS  coverage     3 of 3 items passed, 498 s
            note: 6 points in constant functions, or in code that constants switch off, are not counted
    PASS  bench        19 of 19 items passed, 534 s
    PASS  power        7 of 7 items passed, 608 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      5 of 5 items passed, 724 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  ir           1 of 2 items passed, 820 s
            fail drop/VDD: 2.5901 % (at most 2.5), 18.1 mV at g_sub[3].u_landing.g_bank[2].u_ram.u_macro (197.554, 40.296)
            note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 10 pin shapes on M9
    PASS  gatesim      24 of 24 items passed, 882 s
    FAIL  drc          3 of 4 items passed, 983 s
            fail rule/M6.W.2: 219 of 'Max. vertical width of M6 : 640nm' at (151.52, 115.56) in rra, (156.92, 115.56) in rra, (151.72, 117.56) in rra and 216 more; stock blocks have none
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 27721 markers lie in 17 rules that stock blocks break too, and are not judged
    FAIL  rtl          4 of 6 items passed, 1009 s
            fail registers: 2305 of 14702 registers' next states differ from the RTL: g_sub[0].u_rx.phase_q, g_sub[0].u_rx.window_select_q, g_sub[3].u_rx.phase_q, g_sub[3].u_rx.window_select_q, u_arb.ready_q and 2300 more
            fail macros: 21 of 3026 macro inputs differ from the RTL: u_tag_table.u_ram.u_macro/ren_in, g_sub[3].u_landing.g_bank[4].u_ram.u_macro/ren_in, g_sub[3].u_landing.g_bank[3].u_ram.u_macro/ren_in, g_sub[3].u_landing.g_bank[2].u_ram.u_macro/ren_in, g_sub[3].u_landing.g_bank[1].u_ram.u_macro/ren_in and 16 more
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: 271 registers of the RTL have no partner: u_req.g_free[0].slots[0][3], u_req.g_free[0].slots[0][2], u_req.g_free[0].slots[0][1], u_req.g_free[0].slots[0][0], u_req.g_free[0].slots[1][3] and 266 more
            note: 270 registers of the final netlist have no partner: _123608_, _123609_, _123610_, _123611_, _123612_ and 265 more
            note: all points that are not proved: /var/cache/rra/build/signoff-full/rtl/points.txt
    PASS  mutants      2 of 2 items passed, 1080 s
    FAIL  exceptions   2 of 3 items passed, 1691 s
            fail reasons: 1 of 51 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_false_path at constraints/rra_shift.sdc:46
    PASS  clocks       27 of 27 items passed, 1692 s
    PASS  constrained  26 of 26 items passed, 1692 s
    PASS  sdc          36 of 36 items passed, 1695 s
            note: the design's flow.sdc names constraints/rra_flow.sdc, which the main [[mode]] does not list
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_return_lines_per_kcycle=800 bench_read_latency_margin_ps=2144 synth_cells=72592 die_area_um2=28442 core_area_um2=26678 cell_area_um2=11380 wire_length_um=6.111e+05 power_mw=200.28 period_ns=0.88889 setup_slack_ns=-0.001766 hold_slack_ns=-0.1074 timed_endpoints=96127 exceptions=51 excepted_endpoints=872 max_delays_ns=1.44 return_gbps=57.6
    SIGNOFF FAIL rra (not signed off): 22 passed; failed: rtl, ir, drc, slack, electrical, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The misses, their causes and the fixes that followed are in ``route-1.rst``. The ``exceptions`` miss
is a pair of exceptions without a comment of their own right beside them (the hold false path of the
mux select handshake between the raw memory clocks); every exception in the mode SDCs now has its own
comment.

The SDC of commit ``b5170f4`` with the shift-mode exception on the scan flops' D pins was then run
on the same database (``signoff run --only slack -D results=...``, a copy of route-1's results). The
shift hold misses fell from 32 endpoints at the slow corner and 503 at the fast corner to 5 SI pins
at the fast corner, from ``scan_in`` (-4.1 ps), besides the output hold misses, which are unchanged::

    fail hold/shift/FF: -0.004111 ns (at least 0), scan_in[8] to u_req.allocated_slots[77]$_SDFF_PN0_/SI; 5 of 16499 endpoints miss, by 0.01124 ns in all
    fail output_hold/shift/FF: -0.038074 ns (at least 0), u_ring_node.u_input_stages.first_q[4]$_DFF_P_/QN to scan_out[15]; 51 of 655 endpoints miss, by 1.414 ns in all
