signoff-2: the whole sign-off run on route-2
============================================

``signoff run signoff/rra.toml -j 8 --record`` on the routed database of ``route-2`` (without the ECO),
at commit ``ed0ff4b``, with ``signoff/pending`` as it stood after ``route-1``. It took 30 minutes and
wrote its figures to ``signoff.csv``. Its lines, with the per-corner slack lines and the mutant
survivors left out (those are in ``route-2.rst`` and ``bench.rst``)::

    signoff 1.6d: rra (block, asap7); logs in /var/cache/rra/build/signoff-full2
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 56 s
            note: constant outputs that are listed: 12
            note: unread inputs that are listed: 30
    PASS  grid         7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  crossings    15 of 15 items passed, 171 s
            note: crossings inside fakeregfile_64x64, which takes unrelated clocks, are not seen
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 206 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  coverage     3 of 3 items passed, 220 s
            note: 6 points in constant functions, or in code that constants switch off, are not counted
    PASS  lvs          7 of 7 items passed, 273 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 384 s
    FAIL  electrical   19 of 20 items passed, 385 s
            fail pending/*: nothing fails under the pending row rra:electrical: remove the row
            note: neither Liberty nor the SDC limits fanout
    OPEN  slack        48 of 54 items passed, 388 s
            note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
            note: the worst paths are in /var/cache/rra/build/signoff-full2/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  corners      14 of 14 items passed, 388 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       11 of 11 items passed, 435 s
    PASS  bench        19 of 19 items passed, 443 s
    PASS  power        7 of 7 items passed, 598 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    OPEN  rtl          5 of 6 items passed, 844 s
            fail registers: 40 of 14900 registers' next states differ from the RTL: g_sub[0].u_rx.cq_push_slot[0], g_sub[0].u_rx.cq_push_slot[1], g_sub[0].u_rx.cq_push_slot[2], g_sub[0].u_rx.cq_push_slot[3], g_sub[0].u_rx.cq_push_slot[4] and 35 more [open: route-1: 2,305 of 14,702 registers and the 21 macro read enables unmatched or differing; free-list flops lost their names and synthesis recoded state registers; fixed in b5170f4, not yet judged]
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: 20 registers of the RTL have no partner: g_sub[3].u_rx.tag_head_q[4], g_sub[2].u_rx.tag_head_q[4], g_sub[1].u_rx.tag_head_q[4], g_sub[0].u_rx.tag_head_q[4], g_sub[3].u_rx.tag_head_q[3] and 15 more
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)
            note: all points that are not proved: /var/cache/rra/build/signoff-full2/rtl/points.txt
    OPEN  ir           1 of 2 items passed, 980 s
            fail drop/VDD: 3.1924 % (at most 2.5), 22.3 mV at g_sub[3].u_landing.g_bank[3].u_ram.u_macro (166.882, 70.248) [open: route-1: 2.59% on VDD at a register file at the east edge against 2.5%; M9 straps at 10.8 um in b5170f4, not yet judged]
            note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 19 pin shapes on M9
    PASS  gatesim      24 of 24 items passed, 1038 s
    PASS  routing      5 of 5 items passed, 1054 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  drc          3 of 4 items passed, 1077 s
            fail pending/*: nothing fails under the pending row rra:drc: remove the row
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 24294 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1199 s
    PASS  constrained  26 of 26 items passed, 1773 s
    FAIL  clocks       24 of 27 items passed, 1773 s
            fail slew/ddr6400/TT: 171.55 ps (at most 60), u_arb.land_read_address[3]$_DFFE_PN_/CLK; 30 of 14855 pins over
            fail slew/ddr4800/TT: 171.55 ps (at most 60), u_arb.land_read_address[3]$_DFFE_PN_/CLK; 30 of 14855 pins over
            fail slew/shift/TT: 171.55 ps (at most 60), u_arb.land_read_address[3]$_DFFE_PN_/CLK; 30 of 14855 pins over
    FAIL  exceptions   3 of 4 items passed, 1773 s
            fail pending/*: nothing fails under the pending row rra:exceptions: remove the row
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/rra_shift.sdc:44
    PASS  sdc          36 of 36 items passed, 1776 s
            note: the design's flow.sdc names constraints/rra_flow.sdc, which the main [[mode]] does not list
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_return_lines_per_kcycle=800 bench_read_latency_margin_ps=2144 synth_cells=73247 die_area_um2=28442 core_area_um2=26678 cell_area_um2=11542 wire_length_um=6.1475e+05 power_mw=200.95 period_ns=0.88889 setup_slack_ns=0.044343 hold_slack_ns=-0.030031 timed_endpoints=95815 exceptions=52 excepted_endpoints=14317 max_delays_ns=1.44 return_gbps=57.6
    SIGNOFF FAIL rra (not signed off): 21 passed; failed: drc, clocks, electrical, exceptions; open: rtl, ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``drc``, ``electrical`` and ``exceptions`` failed only because their rows from ``route-1`` were still
pending with nothing failing under them; those rows are removed. What fails now:

- ``slack``, shift mode only: hold at three scan-chain heads from ``scan_in`` (-26.4 ps at the fast
  corner), output hold at the ring outputs, ``rate_sel`` and ``scan_out[15]`` (-30.0 ps), and 145 port
  paths into scan flops' D pins, which the shift does not observe but which keep their hold checks.
- ``clocks``: the clock-pin slew at the typical corner, 171.55 ps against 60 ps, on 30 clock pins of
  one leaf of the core tree, new in this run and not diagnosed.
- ``ir``: 3.19% on VDD at a register file in the middle of the east half. The M5-to-M8 via stacks
  were shortened to four cuts to clear M6.W.2, and the drop rose from 2.59% in ``route-1``.
- ``rtl``: 40 of 14,900 registers differ from the RTL, every difference through the 20 bits of the
  receive ports' ``tag_head_q``, which have no partner in the netlist.
