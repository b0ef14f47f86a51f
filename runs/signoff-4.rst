signoff-4: the whole sign-off run on route-4
============================================

``signoff run signoff/rra.toml -j 8 --record`` on the routed database of ``route-4``, with the ECO, as
``make signoff`` runs it at commit ``cd6e31d``, with ``signoff/pending`` holding only the slack row of
``route-4``. It took 32 minutes and wrote its figures to ``signoff.csv``. Its lines, with the mutant
survivors left out (they are the five of ``bench.rst``) and the lock line left out: the checkout had no
copy of the lock beside it, so that check compared nothing and was not applicable::

    signoff 1.6d: rra (block, asap7); logs in build/signoff-full
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 46 s
            note: constant outputs that are listed: 12
            note: unread inputs that are listed: 30
    PASS  grid         7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  lvs          7 of 7 items passed, 222 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 278 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  crossings    15 of 15 items passed, 386 s
            note: crossings inside fakeregfile_64x64, which takes unrelated clocks, are not seen
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  parasitics   3 of 3 items passed, 392 s
    FAIL  electrical   13 of 19 items passed, 393 s
            fail slew/ddr6400/SS: 1 pins over; worst u_clock_mux1.u_scan.u_cell/A2 0.3315 ns (at most 0.32)
            fail slew/ddr6400/FF: 18 pins over; worst _076641_/A1 0.3384 ns (at most 0.32), _076369_/A1 0.3381 ns (at most 0.32)
            fail slew/ddr4800/SS: 1 pins over; worst u_clock_mux1.u_scan.u_cell/A2 0.3315 ns (at most 0.32)
            fail slew/ddr4800/FF: 18 pins over; worst _076641_/A1 0.3384 ns (at most 0.32), _076369_/A1 0.3381 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_clock_mux1.u_scan.u_cell/A2 0.3315 ns (at most 0.32)
            fail slew/shift/FF: 18 pins over; worst _076641_/A1 0.3384 ns (at most 0.32), _076369_/A1 0.3381 ns (at most 0.32)
            note: neither Liberty nor the SDC limits fanout
    OPEN  slack        52 of 54 items passed, 395 s
            fail hold/shift/TT: -0.00411 ns (at least 0), dfi0_rddata_valid[3] to g_sub[0].u_rx.valid_q[3]$_DFF_P_/D; 14 of 19172 endpoints miss, by 0.02583 ns in all [open: route-4, shift mode only: hold -12.5 ps at FF on 288 of 19,172 endpoints and -4.1 ps at TT on 14, all port paths into scan flops' D pins of the receive registers (worst dfi0_rddata_valid[3] into g_sub[0].u_rx.valid_q[3]); the scan legs to the channel roots came out of routing 18 to 35 ps later than in route-3 against the mean port reference, and the ECO repairs port paths into D pins only from the resets and rate_ack; route-3 missed by -16.3 ps at 1 endpoint (core_rst_n), now met]
            fail hold/shift/FF: -0.012468 ns (at least 0), dfi0_rddata_valid[3] to g_sub[0].u_rx.valid_q[3]$_DFF_P_/D; 288 of 19172 endpoints miss, by 0.9962 ns in all [open: route-4, shift mode only: hold -12.5 ps at FF on 288 of 19,172 endpoints and -4.1 ps at TT on 14, all port paths into scan flops' D pins of the receive registers (worst dfi0_rddata_valid[3] into g_sub[0].u_rx.valid_q[3]); the scan legs to the channel roots came out of routing 18 to 35 ps later than in route-3 against the mean port reference, and the ECO repairs port paths into D pins only from the resets and rate_ack; route-3 missed by -16.3 ps at 1 endpoint (core_rst_n), now met]
            note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
            note: the worst paths are in build/signoff-full/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  corners      14 of 14 items passed, 395 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  coverage     3 of 3 items passed, 539 s
            note: 6 points in constant functions, or in code that constants switch off, are not counted
    PASS  macros       11 of 11 items passed, 691 s
    PASS  power        7 of 7 items passed, 759 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  rtl          7 of 7 items passed, 824 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 143 of 48365 compare points rest on 20000 random cycles (g_lane[0].u_lane.g_decoder[1].u_decoder.fault_q, g_lane[0].u_lane.g_decoder[1].u_decoder.hit_q[0], g_lane[0].u_lane.g_decoder[1].u_decoder.hit_q[1] and 140 more)
    PASS  routing      5 of 5 items passed, 857 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  bench        19 of 19 items passed, 895 s
    PASS  ir           2 of 2 items passed, 968 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 19 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1020 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 30196 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 1021 s
    PASS  mutants      2 of 2 items passed, 1132 s
    PASS  exceptions   3 of 3 items passed, 1933 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/rra_shift.sdc:44
    PASS  clocks       27 of 27 items passed, 1935 s
    PASS  constrained  26 of 26 items passed, 1935 s
    PASS  sdc          36 of 36 items passed, 1940 s
            note: the design's flow.sdc names constraints/rra_flow.sdc, which the main [[mode]] does not list
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_return_lines_per_kcycle=800 bench_read_latency_margin_ps=2144 synth_cells=73063 die_area_um2=28442 core_area_um2=26678 cell_area_um2=11735 wire_length_um=6.2981e+05 power_mw=201.65 period_ns=0.88889 setup_slack_ns=0.039218 hold_slack_ns=-0.012468 timed_endpoints=95935 exceptions=52 excepted_endpoints=14337 max_delays_ns=1.44 return_gbps=57.6
    SIGNOFF FAIL rra (not signed off): 25 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Against ``signoff-3``
---------------------

* ``clocks`` passes: clock-pin slew is at most 39.98 ps at TT (128.08 ps on 43 pins in ``signoff-3``),
  45.19 ps at SS and 38.82 ps at FF, at ``g_lane[0].u_lane.half_q[57]`` in each, from the registers'
  slews in its timing data of every mode.
* ``slack``: the core reset synchronizer's path from ``core_rst_n`` is met, but 288 port paths into
  scan flops' D pins of the receive registers miss shift-mode hold at FF (-12.5 ps worst, from
  ``dfi0_rddata_valid[3]``) and 14 of them at TT (-4.1 ps). At FF the port reference, the mean
  ``scan_clk`` arrival, is ``u_packer.flit_data[17]`` at 198.3 ps, and ``g_sub[0].u_rx.valid_q[3]`` is
  clocked at 228.7 ps. In shift the channel trees came out 18 to 35 ps later than in ``route-3``
  (``check_clock_tree``: 287.1 and 297.8 ps at FF against 269.0 and 262.5 ps), while the core tree came
  out 6 ps earlier. Walking the clock paths of ``g_sub[0].u_rx.valid_q[3]`` and
  ``g_sub[3].u_rx.valid_q[3]`` with the FF parasitics of both runs, the whole difference lies in the one
  wire of the scan leg from the ``BUFx16f`` after the port's buffer to the two channel roots: 52.5 and
  75.0 ps in ``route-4``, 35.6 and 50.4 ps in ``route-3``. Below the roots the trees are within 1 ps of
  ``route-3``'s.
* ``electrical`` fails, new: 18 pins over Liberty's 320 ps slew limit at FF, worst ``_076641_/A1`` at
  338.4 ps, all loads of ``net16787``, which ``wire16788`` (``BUFx24``) drives to 66 ``OAI22`` and
  other inputs of ``g_sub[2].u_rx.window_select_q[0]`` over 100 um, mostly on M3 and M4. The driver's
  own output slew is 11.3 ps at FF; the slew at its loads is the wire's. ``route-3`` had the same net
  (69 loads, 104 um) under the limit. At SS one pin is over: ``u_clock_mux1.u_scan.u_cell/A2``,
  331.5 ps, on the ``scan_mode`` select that one ``INVx11`` drives to the four clock roots across the
  die (300.8 ps in ``route-3``). Every mode holds that select constant, so no repair sizes it.
* Core setup is +39.2 ps (+22.8 ps), functional hold +1.9 ps at FF (+1.7 ps), IR drop 1.55% (1.54%),
  power 201.65 mW (201.66 mW).
