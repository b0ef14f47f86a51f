route-1: first routed database and GDS
======================================

The flow ran from synthesis to GDS at the flow files of commit ``5f91fa9`` (``make final``, 8 threads),
and ``signoff run signoff/rra.toml -j 8 --record`` judged the result whole at commit ``04724a9``, whose
SDC and configuration are those of ``5f91fa9``. The design was then changed for the misses below, and
``route-2`` is the run at those fixes.

Stages
------

==============  ==========  =====================================================================
stage           time        result
==============  ==========  =====================================================================
synthesis       10 min      72,613 cells, 14,842 um2
floorplan       2 min       scan swap: 14,895 flops to scan flops, 12 left plain on the raw memory clocks
placement       16 min      16,234 um2, 61% (41 min in earlier runs, which chased the blanket bound
                            that the scan swap used to leave, ``doc/constraints.rst``)
clock tree      5.5 min     1,519 hold buffers; setup +11.2 ps, hold +5.0 ps on placement estimates
global route    11 min      no overflow (table below), 465 hold buffers; setup +1.9 ps, hold +5.0 ps;
                            no antenna violation
detailed route  64 min      30,154 violations after the first pass, 4,250, 3,213, 199, 15, 1, 1, 0;
                            611,099 um of wire, 872,856 vias, 27 GB; no antenna violation
fill and GDS    5 min       ``6_final.odb``, ``6_final.gds``, ``6_final.spef``
==============  ==========  =====================================================================

Global route, from the tool's final congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              567484        274535           48.38%             0 /  0 /  0
    M3              804928        347114           43.12%             0 /  0 /  0
    M4              624922        197055           31.53%             0 /  0 /  0
    M5              649251        104999           16.17%             0 /  0 /  0
    M6              484846        107436           22.16%             0 /  0 /  0
    M7              521749         15197            2.91%             0 /  0 /  0

M6, the only horizontal layer over the landing band (DR-10), is at 22%.

Clock trees
-----------

The tree builder's own report, nominal at the slow corner with placement estimates: core tree of 311
leaf buffers and depth 5 to 6, each channel tree 88 leaves and depth 3 to 4, ring tree 12 leaves; core
latency 249 to 326 ps (the latest at a register file's read clock), channel trees 238 to 343 ps.

``make check_clock_tree`` on ``4_cts.odb`` (placement estimates, late arrivals with the 5% derate)
failed core insertion (374.9 ps against 350) and channel skew (up to 95.6 ps against 80). On the routed
database with its extracted parasitics every item passed:

=======  ======  ========  =================  =========  ==============
mode     corner  clock     tree               skew (ps)  insertion (ps)
=======  ======  ========  =================  =========  ==============
ddr6400  slow    core_clk  u_core_clock_root       69.5           338.8
ddr6400  slow    mema_clk  u_clock_mux0            54.2           329.1
ddr6400  slow    mema_clk  u_clock_mux1            58.2           336.4
ddr6400  slow    ring_clk  u_ring_clock_root       12.9           153.9
ddr6400  fast    core_clk  u_core_clock_root       60.6           230.7
ddr6400  fast    mema_clk  u_clock_mux1            35.8           219.6
ddr4800  slow    memb_clk  u_clock_mux0            60.3           316.9
ddr4800  slow    memb_clk  u_clock_mux1            68.6           343.5
ddr4800  fast    memb_clk  u_clock_mux1            46.0           226.8
shift    slow    scan_clk  u_clock_mux1            76.8           374.4
shift    slow    scan_clk  u_core_clock_root       69.5           411.6
shift    fast    scan_clk  u_clock_mux0            63.8           247.8
=======  ======  ========  =================  =========  ==============

Insertion is bounded for the core and memory clocks, so the shift rows are reported only. The DFI
capture registers' mean insertion differs between the rates by at most 18.3 ps at the slow corner
(subchannels 0 and 1) and 9.5 ps at the fast one, against 25 ps.

Own checks on the routed database
---------------------------------

=====================  ======  ============================================================
check                  result  figures
=====================  ======  ============================================================
``check_clock_tree``   pass    above
``check_gray_skew``    pass    spread at most 129.6 ps (subchannel 0, ``ddr6400``, slow), 800 ps allowed
``check_area``         pass    die 206.55 x 137.70 um (28,441.9 um2), core 26,678.1 um2, utilization 61.8%
``check_vt``           pass    SLVT 4,212 of 74,882 cells (5.6%), LVT 28.9%, RVT 65.5%
``make scan``          pass    16 chains, 346 to 1,034 flops, each bit out after its chain's length
``make views``         pass    15 views; fast to slow clock-to-output 0.58 to 0.62
=====================  ======  ============================================================

Sign-off
--------

The whole run took 20 minutes. Passed: lock, placement, size, structure, grid, design, equiv, lvs,
crossings, parasitics, corners, macros, coverage, bench, power, routing, gatesim, mutants. Failed:

- ``electrical``: slew at the four clock roots' scan selects, 1.105 ns against 0.32 ns at the slow
  corner. ``scan_mode`` is held at 0 in the flow's SDC, so no repair sized its drivers, and an INVx1
  drove the inverted select across the die. Further, 41 pins of high-fanout nets were up to 5% over the
  limit (0.337 ns at the slow corner, 102 pins at the fast corner), which the flow had repaired to the
  limit on its estimates.
- ``slack``: worst slack per path group, from the run's reports (``path`` is the crossing bounds):

  =======  ==========  =============  =============  ============  ============
  mode     group       setup SS (ps)  setup FF (ps)  hold SS (ps)  hold FF (ps)
  =======  ==========  =============  =============  ============  ============
  ddr6400  core_clk             -1.8          169.8          21.1           0.6
  ddr6400  mema_clk             88.1          277.2           2.8          -0.1
  ddr6400  memb_clk            702.7          742.2          32.2          12.1
  ddr6400  ring_clk           1685.2         1793.8          28.5           3.5
  ddr6400  path                261.1          535.1
  ddr4800  core_clk             -1.8          169.8          21.1           0.6
  ddr4800  mema_clk            543.3          550.7          34.3          13.0
  ddr4800  memb_clk            291.6          481.1          -0.2          -0.1
  ddr4800  ring_clk           1685.2         1793.8          28.5           3.5
  ddr4800  path                261.1          535.1
  shift    scan_clk            699.2          790.9        -107.4         -92.9
  shift    path                573.8          696.5
  =======  ==========  =============  =============  ============  ============

  In ``ddr6400`` ``memb_clk`` and in ``ddr4800`` ``mema_clk`` reach only the mux select
  synchronizers on the raw clocks. The functional misses are one input path (``flit_ready`` into the
  packer, 5 endpoints, 4.0 ps in all) and single hold paths under 0.2 ps. In ``shift``, 498 of the
  503 hold misses at the fast corner end on scan flops' D pins: DFI inputs into the receive ports and
  crossings whose trees differ in insertion (the ring tree at 215 ps, the core tree at 412 ps at the
  slow corner). ``scan_en`` = 1 leaves those pins unobserved. Five end on SI pins, from ``scan_in``.
  The output hold misses (up to 51 at the fast corner, -38.1 ps) are the ring outputs and
  ``scan_out[15]``, launched by the ring tree, which is 150 to 200 ps earlier than the mean arrival of
  ``scan_clk`` that the shift SDC times the ports against.
- ``ir``: 2.59% on VDD (18.1 mV) at a register file at the east edge, (197.6, 40.3), against 2.5%.
  The M9 straps were 21.6 um apart, and the last VDD strap stood about 20 um west of that macro.
- ``drc``: M6.W.2 (maximum vertical width of M6, 0.64 um), 219 markers in the 59 windows that the deck
  ran. The M5-to-M8 via stacks of the power grid spanned the whole 1.6 um M8 strap, so their M6
  landing pads were 1.536 um tall.
- ``rtl``: 2,305 of 14,702 registers did not match the RTL, and 21 macro read enables. 270 flops of
  the free lists had lost their names in synthesis (a memory of 32 words with a reset), and the
  receive ports' and arbiter's state registers were recoded by synthesis's FSM extraction. The
  netlist itself was proved equal to the synthesized one (``equiv``) and passed the bench (``gatesim``).

The checks that compare the SDC and the exceptions (``sdc``, ``constrained``, ``exceptions``,
``clocks``) and the figures record are listed in ``signoff-1.rst``.

Fixes that followed (commit ``b5170f4``, run ``route-2``)
---------------------------------------------------------

- Power grid: M5-to-M8 via stacks at most four cuts tall (M6 pads 0.396 um, read back from the new
  floorplan), and the M9 straps at 10.8 um.
- ``scan_mode``'s input buffer to BUFx12f and its inverter to INVx11, in the tree stage.
- Repair to 80% of the slew and capacitance limits, 10 ps setup margin and 10 ps hold margin.
- The free lists as packed vectors, and synthesis without FSM extraction.
- The shift SDC drops the D-pin hold checks of the scan flops, with the proof of ``make
  scan_function``. The output and SI hold misses of ``shift`` remain for a scripted ECO.
