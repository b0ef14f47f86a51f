signoff-10: the whole sign-off run on route-10
==============================================

``signoff run signoff/rra.toml -j 8 --record --out build/signoff-full`` on the final database of
``route-10`` (``route-10.rst``: the routed, filled database without an ECO), in that run's checkout of
``e158c89``, with ``signoff/pending`` empty. It ran beside the own checks, 03:31 to 04:27 UTC, and wrote
its figures to ``signoff.csv``. Its lines, with the mutant survivors left out (they are the five of
``bench.rst``) and the lock line left out: the lock check found no copy of the lock beside the checkout
and compared nothing::

    signoff 1.6d: rra (block, asap7); logs in build/signoff-full
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 72 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  structure    7 of 7 items passed, 87 s
            note: constant outputs that are listed: 12
            note: unread inputs that are listed: 30
    PASS  grid         7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 370 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 474 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 590 s
    FAIL  electrical   10 of 19 items passed, 591 s
            fail slew/ddr6400/SS: 2 pins over; worst clkbuf_macro_21/A 0.323 ns (at most 0.32), clkbuf_split_7/A 0.3228 ns (at most 0.32)
            fail slew/ddr6400/TT: 2 pins over; worst clkbuf_macro_21/A 0.3216 ns (at most 0.32), clkbuf_split_7/A 0.3214 ns (at most 0.32)
            fail slew/ddr6400/FF: 2 pins over; worst clkbuf_macro_21/A 0.3282 ns (at most 0.32), clkbuf_split_7/A 0.3279 ns (at most 0.32)
            fail slew/ddr4800/SS: 2 pins over; worst clkbuf_macro_21/A 0.323 ns (at most 0.32), clkbuf_split_7/A 0.3228 ns (at most 0.32)
            fail slew/ddr4800/TT: 2 pins over; worst clkbuf_macro_21/A 0.3216 ns (at most 0.32), clkbuf_split_7/A 0.3214 ns (at most 0.32)
            fail slew/ddr4800/FF: 2 pins over; worst clkbuf_macro_21/A 0.3282 ns (at most 0.32), clkbuf_split_7/A 0.3279 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst clkbuf_macro_21/A 0.323 ns (at most 0.32), clkbuf_split_7/A 0.3228 ns (at most 0.32)
            fail slew/shift/TT: 2 pins over; worst clkbuf_macro_21/A 0.3216 ns (at most 0.32), clkbuf_split_7/A 0.3214 ns (at most 0.32)
            fail slew/shift/FF: 2 pins over; worst clkbuf_macro_21/A 0.3282 ns (at most 0.32), clkbuf_split_7/A 0.3279 ns (at most 0.32)
            note: neither Liberty nor the SDC limits fanout
    FAIL  slack        48 of 54 items passed, 595 s
            fail hold/ddr6400/TT: -0.008688 ns (at least 0), g_sub[3].u_cq.u_pointer_sync.sync_out[0]$_DFF_P_/QN to g_sub[2].u_cq.read_binary_q[0]$_DFFE_PP_/SI; 3 of 31269 endpoints miss, by 0.0151 ns in all
            fail hold/ddr6400/FF: -0.038249 ns (at least 0), g_sub[3].u_cq.u_pointer_sync.sync_out[0]$_DFF_P_/QN to g_sub[2].u_cq.read_binary_q[0]$_DFFE_PP_/SI; 15 of 31269 endpoints miss, by 0.2208 ns in all
            fail hold/ddr4800/TT: -0.008688 ns (at least 0), g_sub[3].u_cq.u_pointer_sync.sync_out[0]$_DFF_P_/QN to g_sub[2].u_cq.read_binary_q[0]$_DFFE_PP_/SI; 3 of 31269 endpoints miss, by 0.0151 ns in all
            fail hold/ddr4800/FF: -0.038249 ns (at least 0), g_sub[3].u_cq.u_pointer_sync.sync_out[0]$_DFF_P_/QN to g_sub[2].u_cq.read_binary_q[0]$_DFFE_PP_/SI; 15 of 31269 endpoints miss, by 0.2208 ns in all
            fail hold/shift/TT: -0.008689 ns (at least 0), g_sub[3].u_cq.u_pointer_sync.sync_out[0]$_DFF_P_/QN to g_sub[2].u_cq.read_binary_q[0]$_DFFE_PP_/SI; 3 of 19172 endpoints miss, by 0.0151 ns in all
            fail hold/shift/FF: -0.038249 ns (at least 0), g_sub[3].u_cq.u_pointer_sync.sync_out[0]$_DFF_P_/QN to g_sub[2].u_cq.read_binary_q[0]$_DFFE_PP_/SI; 12 of 19172 endpoints miss, by 0.2179 ns in all
            note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
            note: the worst paths are in build/signoff-full/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  corners      14 of 14 items passed, 595 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  crossings    15 of 15 items passed, 720 s
            note: crossings inside fakeregfile_64x64, which takes unrelated clocks, are not seen
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  macros       11 of 11 items passed, 1152 s
    PASS  bench        19 of 19 items passed, 1176 s
    PASS  coverage     3 of 3 items passed, 1335 s
            note: 6 points in constant functions, or in code that constants switch off, are not counted
    PASS  power        7 of 7 items passed, 1448 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  rtl          7 of 7 items passed, 1575 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 143 of 48365 compare points rest on 20000 random cycles (g_lane[0].u_lane.g_decoder[1].u_decoder.fault_q, g_lane[0].u_lane.g_decoder[1].u_decoder.hit_q[0], g_lane[0].u_lane.g_decoder[1].u_decoder.hit_q[1] and 140 more)
    PASS  routing      5 of 5 items passed, 1637 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 1928 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 19 pin shapes on M9
    PASS  gatesim      24 of 24 items passed, 1940 s
    PASS  drc          3 of 3 items passed, 1987 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 31289 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2159 s
    PASS  clocks       27 of 27 items passed, 3292 s
    PASS  constrained  26 of 26 items passed, 3292 s
    PASS  exceptions   3 of 3 items passed, 3292 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/rra_shift.sdc:44
    PASS  sdc          36 of 36 items passed, 3297 s
            note: the design's flow.sdc names constraints/rra_flow.sdc, which the main [[mode]] does not list
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_return_lines_per_kcycle=800 bench_read_latency_margin_ps=2144 synth_cells=73063 die_area_um2=28442 core_area_um2=26678 cell_area_um2=11975 wire_length_um=6.605e+05 power_mw=203.03 period_ns=0.88889 setup_slack_ns=0.001696 hold_slack_ns=-0.038249 timed_endpoints=95935 exceptions=52 excepted_endpoints=14337 max_delays_ns=1.44 return_gbps=57.6
    SIGNOFF FAIL rra (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Against ``signoff-9``
---------------------

* ``electrical`` fails on 2 pins, from 29: no data net is over Liberty's 320 ps slew limit (five data
  nets of 54 to 71 loads, worst 342.3 ps at FF, in ``signoff-9``), since the flow now limits fanout to
  32. The two pins are inputs of clock buffers on one net, ``clknet_5_17__leaf_core_clock``:
  ``clkbuf_macro_21/A`` (328.2 ps at FF, 323.0 at SS, 321.6 at TT) and ``clkbuf_split_7/A`` (327.9 ps
  at FF), in every mode.
* ``slack`` fails, from passed: hold at FF -38.2 ps (15 endpoints in ``ddr6400`` and ``ddr4800``, 12 in
  shift) and at TT -8.7 ps (3 endpoints), worst on the scan link from
  ``g_sub[3].u_cq.u_pointer_sync.sync_out[0]`` into ``g_sub[2].u_cq.read_binary_q[0]``; every capture
  flop of the links that miss by more than 1 ps is clocked from that same net (``route-10.rst``). Setup
  is +1.7 ps at SS (+31.7 ps in ``signoff-9``), on ``flit_ready`` into ``u_packer.skid_q[22]``: the
  input's buffer tree, now split to 32 loads a net, is deeper.
* ``clocks`` passes 27 of 27: worst clock-pin slew 49.915 ps at TT (42.193 ps in ``signoff-9``), at
  ``u_clock_mux1.u_sync_b.sync_out``; worst port skew 116.6 ps in shift at SS (at most 500).
* ``ir`` passes at 1.50% (10.5 mV) on VDD, 1.41% on VSS (1.52% in ``signoff-9``); power 203.03 mW
  (202.59 mW).
* ``drc`` passes with 31,289 markers in 19 rules that stock blocks break too (31,628 in 18 in
  ``signoff-9``); the second draw is in ``route-10.rst``.
* Every other check passes as in ``signoff-9``. Cell area 11,975 um2 (11,889), wire 660,505 um
  (647,602).
