route-2: the fixes of route-1's misses, and the shift-mode hold ECO
===================================================================

The flow ran from synthesis to GDS at the fixes of commit ``b5170f4`` (``make final``, 8 threads), and
``signoff run signoff/rra.toml -j 8 --record`` judged the result whole (``signoff-2``). The
shift-mode hold ECO of ``flow/eco.tcl`` was tried on it first, at commit ``114285b``, and stopped; the
final database that was judged is the one without the ECO, as the final stage makes it from
commit ``ed0ff4b`` on.

Stages
------

==============  ==========  =====================================================================
stage           time        result
==============  ==========  =====================================================================
synthesis       1.3 min     73,268 cells, 14,896 um2 (no FSM extraction; free-list flops keep their names)
floorplan       0.5 min     M5-to-M8 via stacks of four cuts (M6 pads 0.396 um tall), M9 straps at 10.8 um
placement       12 min      16,283 um2 after I/O placement, 61%
clock tree      4.5 min     3,063 hold buffers at the 10 ps margin; setup +64.1 ps, hold +9.5 ps on
                            placement estimates
global route    11.5 min    no overflow (M6 24.4%), 805 hold buffers; setup +23.2 ps, hold +10.0 ps;
                            no antenna violation
detailed route  70 min      29,514 violations after the first pass, then 3,838, 2,909, 120, 6, 1, 1,
                            0; 614,750 um of wire, 885,280 vias, 28 GB
ECO (tried)     25 min      shift mode before the ECO: hold -34.8 ps; 158 repairs of 410 BUFx2
                            cells, 816 nets routed again; 515 violations after the first pass, then
                            105, and detailed routing stopped at DRT-1231 (no access point for
                            ``u_packer.assembled_q[203]$_DFFE_PP_/SE``, a net the ECO had not touched)
fill and GDS    5 min       ``6_final.odb``, ``6_final.gds``, ``6_final.spef``, without the ECO
==============  ==========  =====================================================================

Global route: no overflow on any layer; M2 48.8%, M3 43.0%, M4 30.4%, M5 16.4%, M6 24.4%, M7 2.2%.

Own checks on the routed database
---------------------------------

=====================  ======  ============================================================
check                  result  figures
=====================  ======  ============================================================
``check_clock_tree``   fail    channel 1 tree skew 89.7 ps (``ddr6400``), 101.8 ps (``ddr4800``) and
                               99.3 ps (shift), all at the slow corner, against 80 ps; every
                               insertion and the DFI match pass
``check_area``         pass    die 206.55 x 137.70 um (28,441.9 um2), utilization 62.4%
``check_vt``           pass    SLVT 5,057 of 77,012 cells (6.6%)
``check_floorplan``    pass    every item, chains of 346 to 1,032 flops
``make scan``          pass    16 chains, each bit out after its chain's length
=====================  ======  ============================================================

The clock check, slow corner, late arrivals with the 5% derate::

    mode     corner clock     root               registers skew (ps) insertion (ps)  limits  result
    ddr6400  slow   core_clk  u_core_clock_root       9307      58.9          337.5  80/350  pass
    ddr6400  slow   mema_clk  mema_clk                   6      40.7          348.9    80/-  pass
    ddr6400  slow   mema_clk  u_clock_mux0            2616      63.4          327.2  80/380  pass
    ddr6400  slow   mema_clk  u_clock_mux1            2616      89.7          342.9  80/380  FAIL skew
    ddr6400  slow   memb_clk  memb_clk                   6       2.2           43.2    80/-  pass
    ddr6400  slow   ring_clk  u_ring_clock_root        346       7.4          141.5    80/-  pass
    ddr4800  slow   core_clk  u_core_clock_root       9307      58.9          337.5  80/350  pass
    ddr4800  slow   mema_clk  mema_clk                   6      40.7          348.9    80/-  pass
    ddr4800  slow   memb_clk  memb_clk                   6       2.2           43.2    80/-  pass
    ddr4800  slow   memb_clk  u_clock_mux0            2616      70.0          321.9  80/380  pass
    ddr4800  slow   memb_clk  u_clock_mux1            2616     101.8          366.0  80/380  FAIL skew
    ddr4800  slow   ring_clk  u_ring_clock_root        346       7.4          141.5    80/-  pass
    shift    slow   mema_clk  mema_clk                   6      40.7          348.9    80/-  pass
    shift    slow   memb_clk  memb_clk                   6       2.2           43.2    80/-  pass
    shift    slow   scan_clk  u_clock_mux0            2616      69.7          326.5    80/-  pass
    shift    slow   scan_clk  u_clock_mux1            2616      99.3          364.8    80/-  FAIL skew
    shift    slow   scan_clk  u_core_clock_root       9307      67.0          412.1    80/-  pass
    shift    slow   scan_clk  u_ring_clock_root        346       7.4          200.9    80/-  pass

The channel 1 tree's latest register is ``g_sub[3].u_rx.land_write_address[5]$_DFFE_NN_`` (342.9 ps
in ``ddr6400``) and its earliest ``g_sub[3].u_rx.data_q[8]$_DFF_P_`` (253.2 ps). In route-1 the same
tree had 58.2 ps; this tree was built on a new placement, and its spread was not diagnosed further.

Sign-off
--------

Worst slack per path group (``path`` is the crossing bounds)::

  =======  ==========  =============  =============  ============  ============
  mode     group       setup SS (ps)  setup FF (ps)  hold SS (ps)  hold FF (ps)
  =======  ==========  =============  =============  ============  ============
  ddr6400  core_clk             44.3          205.5          27.6           4.5
  ddr6400  mema_clk             86.4          272.3          11.3           4.0
  ddr6400  memb_clk            695.6          737.0          31.6          12.4
  ddr6400  ring_clk           1692.5         1794.6          30.4           6.2
  ddr6400  path                296.1          554.1                            
  ddr4800  core_clk             44.3          205.5          27.6           4.5
  ddr4800  mema_clk            545.1          550.1          36.8          14.0
  ddr4800  memb_clk            291.3          478.6          14.7           4.0
  ddr4800  ring_clk           1692.5         1794.6          30.4           6.2
  ddr4800  path                296.1          554.1                            
  shift    mema_clk            545.1          550.1          36.8          14.0
  shift    memb_clk            695.6          737.0          31.6          12.4
  shift    scan_clk            683.6          766.7          -6.5         -30.0
  shift    path                574.1          693.3                            
  =======  ==========  =============  =============  ============  ============

Both functional modes meet setup and hold at both corners. The shift mode's hold misses at the fast
corner are 132 ``req_hdr`` and 10 ``flit_ready`` port paths into scan flops' D pins, which the shift
does not observe but which keep their hold checks as clocked ports, 3 ``scan_in`` paths into chain
heads (-26.4 ps), and 50 output hold misses at the ring outputs, ``rate_sel`` and ``scan_out[15]``
(-30.0 ps). The ``electrical`` check passed every item and failed only on its pending row, which is
removed. The other checks are in ``signoff-2.rst``.
