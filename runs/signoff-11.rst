signoff-11: the whole sign-off run on route-11
==============================================

``signoff run signoff/rra.toml -j 8 --record --out build/signoff-full`` on the final database of
``route-11`` (``route-11.rst``: the routed, filled database after the setup ECO's six SLVT swaps), in
that run's checkout of ``1cb6f58``, with ``signoff/pending`` empty. It ran beside the own checks,
21:34 to 22:33 UTC, and wrote its figures to ``signoff.csv``. A first run on the same database, with
``rra:electrical`` and ``rra:slack`` still in ``signoff/pending``, was stopped once both checks had
reported that nothing failed under those rows. Its lines, with the mutant survivors left out (they are
the five of ``bench.rst``) and the lock line left out: the lock check found no copy of the lock beside
the checkout and compared nothing::

    signoff 1.6d: rra (block, asap7); logs in build/signoff-full
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 63 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 82 s
            note: constant outputs that are listed: 12
            note: unread inputs that are listed: 30
    PASS  grid         7 of 7 items passed, 95 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  crossings    15 of 15 items passed, 242 s
            note: crossings inside fakeregfile_64x64, which takes unrelated clocks, are not seen
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 394 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 473 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  coverage     3 of 3 items passed, 995 s
            note: 6 points in constant functions, or in code that constants switch off, are not counted
    PASS  bench        19 of 19 items passed, 996 s
    PASS  power        7 of 7 items passed, 1050 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  parasitics   3 of 3 items passed, 1074 s
    PASS  electrical   19 of 19 items passed, 1076 s
            note: neither Liberty nor the SDC limits fanout
    PASS  corners      14 of 14 items passed, 1080 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        54 of 54 items passed, 1080 s
            note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  macros       11 of 11 items passed, 1195 s
    PASS  rtl          7 of 7 items passed, 1220 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 136 of 48365 compare points rest on 20000 random cycles (g_lane[0].u_lane.g_decoder[0].u_decoder.fault_q, g_lane[0].u_lane.g_decoder[0].u_decoder.hit_q[0], g_lane[0].u_lane.g_decoder[0].u_decoder.hit_q[1] and 133 more)
    PASS  routing      5 of 5 items passed, 1292 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 1384 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 19 pin shapes on M9
    PASS  gatesim      24 of 24 items passed, 1693 s
    PASS  drc          3 of 3 items passed, 1708 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 30829 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1867 s
    PASS  exceptions   3 of 3 items passed, 3362 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/rra_shift.sdc:44
    PASS  clocks       27 of 27 items passed, 3362 s
    PASS  constrained  26 of 26 items passed, 3363 s
    PASS  sdc          36 of 36 items passed, 3368 s
            note: the design's flow.sdc names constraints/rra_flow.sdc, which the main [[mode]] does not list
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_return_lines_per_kcycle=800 bench_read_latency_margin_ps=2144 synth_cells=73033 die_area_um2=28442 core_area_um2=26678 cell_area_um2=11838 wire_length_um=6.5536e+05 power_mw=202.13 period_ns=0.88889 setup_slack_ns=0.015132 hold_slack_ns=0.002092 timed_endpoints=95935 exceptions=52 excepted_endpoints=14337 max_delays_ns=1.44 return_gbps=57.6
    SIGNOFF PASS rra: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
