signoff-9: the whole sign-off run on route-9
============================================

``signoff run signoff/rra.toml -j 8 --record --out build/signoff-full`` on the final database of
``route-9`` (``route-9.rst``), in that run's checkout of ``68af0a6``, with ``signoff/pending`` empty. It
ran beside the own checks, 23:05 to 23:37 UTC, and wrote its figures to ``signoff.csv``. Its lines, with
the mutant survivors left out (they are the five of ``bench.rst``) and the lock line left out: the lock
check found no copy of the lock beside the checkout and compared nothing::

    signoff 1.6d: rra (block, asap7); logs in build/signoff-full
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 45 s
            note: constant outputs that are listed: 12
            note: unread inputs that are listed: 30
    PASS  grid         7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 164 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 229 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  coverage     3 of 3 items passed, 312 s
            note: 6 points in constant functions, or in code that constants switch off, are not counted
    PASS  parasitics   3 of 3 items passed, 436 s
    FAIL  electrical   10 of 19 items passed, 438 s
            fail slew/ddr6400/SS: 11 pins over; worst _067873_/B2 0.3275 ns (at most 0.32), _067558_/A1 0.3275 ns (at most 0.32)
            fail slew/ddr6400/TT: 8 pins over; worst _067873_/B2 0.3249 ns (at most 0.32), _067558_/A1 0.3249 ns (at most 0.32)
            fail slew/ddr6400/FF: 29 pins over; worst _067873_/B2 0.3423 ns (at most 0.32), _067558_/A1 0.3423 ns (at most 0.32)
            fail slew/ddr4800/SS: 11 pins over; worst _067873_/B2 0.3275 ns (at most 0.32), _067558_/A1 0.3275 ns (at most 0.32)
            fail slew/ddr4800/TT: 8 pins over; worst _067873_/B2 0.3249 ns (at most 0.32), _067558_/A1 0.3249 ns (at most 0.32)
            fail slew/ddr4800/FF: 29 pins over; worst _067873_/B2 0.3423 ns (at most 0.32), _067558_/A1 0.3423 ns (at most 0.32)
            fail slew/shift/SS: 11 pins over; worst _067873_/B2 0.3275 ns (at most 0.32), _067558_/A1 0.3275 ns (at most 0.32)
            fail slew/shift/TT: 8 pins over; worst _067873_/B2 0.3249 ns (at most 0.32), _067558_/A1 0.3249 ns (at most 0.32)
            fail slew/shift/FF: 29 pins over; worst _067873_/B2 0.3423 ns (at most 0.32), _067558_/A1 0.3423 ns (at most 0.32)
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        54 of 54 items passed, 439 s
            note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  corners      14 of 14 items passed, 439 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  crossings    15 of 15 items passed, 458 s
            note: crossings inside fakeregfile_64x64, which takes unrelated clocks, are not seen
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  power        7 of 7 items passed, 538 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  macros       11 of 11 items passed, 565 s
    PASS  bench        19 of 19 items passed, 643 s
    PASS  ir           2 of 2 items passed, 757 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 19 pin shapes on M9
    PASS  rtl          7 of 7 items passed, 873 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 143 of 48365 compare points rest on 20000 random cycles (g_lane[0].u_lane.g_decoder[1].u_decoder.fault_q, g_lane[0].u_lane.g_decoder[1].u_decoder.hit_q[0], g_lane[0].u_lane.g_decoder[1].u_decoder.hit_q[1] and 140 more)
    PASS  gatesim      24 of 24 items passed, 958 s
    PASS  routing      5 of 5 items passed, 1155 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 1204 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 31628 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1305 s
    PASS  clocks       27 of 27 items passed, 1895 s
    PASS  constrained  26 of 26 items passed, 1895 s
    PASS  exceptions   3 of 3 items passed, 1896 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/rra_shift.sdc:44
    PASS  sdc          36 of 36 items passed, 1898 s
            note: the design's flow.sdc names constraints/rra_flow.sdc, which the main [[mode]] does not list
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_return_lines_per_kcycle=800 bench_read_latency_margin_ps=2144 synth_cells=73063 die_area_um2=28442 core_area_um2=26678 cell_area_um2=11889 wire_length_um=6.476e+05 power_mw=202.59 period_ns=0.88889 setup_slack_ns=0.031651 hold_slack_ns=0.003407 timed_endpoints=95935 exceptions=52 excepted_endpoints=14337 max_delays_ns=1.44 return_gbps=57.6
    SIGNOFF FAIL rra (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Against ``signoff-6``
---------------------

* ``electrical`` fails, from passed: 29 pins over Liberty's slew limit at FF (worst 342.3 ps at
  ``_067873_/B2``), 11 at SS (327.5 ps) and 8 at TT (324.9 ps), in every mode, all loads of five data
  nets with 54 to 71 loads that the flow buffered on estimates (``route-9.rst``). The ECO saw the same 29
  pins and could not route its repair, so the routed database went on unrepaired.
* ``clocks`` passes, from failed: the worst clock pin slew is 42.193 ps at TT (82.971 ps on channel 0's
  leaf 26 in ``signoff-6``), since the tree stage cuts that leaf in two.
* ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and ``gatesim`` pass, and
  ``parasitics`` passes 3 of 3: the netlist is read again, since the local ``scan_mode`` inverters no
  longer share their nets' names. Power is 202.59 mW (201.65 mW in ``signoff-4``), static IR drop 1.52%
  (10.6 mV; 1.55% in ``signoff-4``).
* ``slack`` passes 54 of 54: setup +31.7 ps at SS (+45.3 ps in ``signoff-6``; ``flit_ready`` into
  ``u_packer.skid_q[195]``), hold +3.4 ps at FF (``u_arb.tag_read_slot[5]`` into the tag table's read
  address, in every mode), shift hold +13.4 ps at TT and +27.7 ps at SS on chain links.
* ``drc`` passes with 31,628 markers in 18 rules that stock blocks break too (31,554 in ``signoff-6``).
