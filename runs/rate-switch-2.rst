rate-switch-2: the rate-switch simulation on the routed netlist of route-2
==========================================================================

The 200-switch simulation of ``make rate_switch`` was run on the routed netlist of ``route-2``, the final
database that the flow of commit ``ed0ff4b`` makes and that ``signoff-2`` judged::

    tests/rate_switch/run_netlist.sh $ROUTE_2/6_final.odb route-2

``$ROUTE_2`` is the results folder of ``route-2``. Without arguments the script takes
``build/flow/results/asap7/rra/base/6_final.odb``, and it exits non-zero on a missing database, a failed
step or a verdict other than PASS.

Set-up
------

The script writes the netlist from the database with OpenROAD (``write_verilog -remove_cells {TAPCELL*
FILLER* DECAP*}``) and builds functional cell models from the kit's slow-corner NLDM Liberty files of the
LVT, RVT and SLVT cells with Yosys ``read_liberty``, as ``make scan`` does. The register files take the
bench's behavioural models (``fakeregfile_64x64`` and ``fakeregfile_128x64``), and the bench's own model of
``AO22x2_ASAP7_75t_L`` is left out. Verilator 5.046 builds the whole at ``-j 4`` with ``--x-initial unique
--x-assign unique``, and the simulation runs with ``+verilator+rand+reset+2``, so the registers without
reset start from random values. The bench arguments are those of the RTL run: seed 21, 200 switches and
``+redraw``, which gives the idle source a new phase after each switch. Every cell is simulated at zero
delay.

The netlist's top has the same 49 ports as the RTL, and the bench connects it unchanged. It holds
``scan_mode``, ``scan_en`` and ``scan_in`` at 0 and does not read ``scan_out``.

In the RTL run the bench probes ``clk_out`` of each clock mux. The flat netlist keeps the instance names
of the mux cells, and the netlist run probes the output of each mux's scan cell, which is the mux output:

.. list-table::
   :header-rows: 1

   * - mux
     - RTL net
     - netlist cell and pin
     - net in ``route-2``
   * - 0
     - ``u_clock_mux0.clk_out``
     - ``u_clock_mux0.u_scan.u_cell/Y`` (``AO22x2_ASAP7_75t_SL``)
     - ``g_sub[0].u_cq.write_clk``
   * - 1
     - ``u_clock_mux1.clk_out``
     - ``u_clock_mux1.u_scan.u_cell/Y`` (``AO22x2_ASAP7_75t_SL``)
     - ``g_sub[2].u_cq.write_clk``

Results
-------

From ``tests/rate_switch/results_netlist.txt`` and the bench log::

    179226.541 ns 200 drain windows checked, the longest 1612.0 ns
    180265.110 ns 24240 requests answered, 0 lost in core resets, 24240 hand-offs (0 discarded), 24240 bursts
    BENCH PASS
    switches 202 (rate_sel changes, seed 21)
    lines 24240 (each delivered once and intact, as the bench checks)
    mux 0: shortest high phase 625 ps, shortest low phase 625 ps, 250831 phases, 0 under 625 ps
    mux 1: shortest high phase 625 ps, shortest low phase 625 ps, 250831 phases, 0 under 625 ps
    verdict PASS

==================================  ==========================  ===============================
figure                              RTL (``make rate_switch``)  ``route-2`` netlist
==================================  ==========================  ===============================
switches (``rate_sel`` changes)     202                         202
lines delivered once and intact     24,240                      24,240
shortest high phase, mux 0 and 1    625 ps                      625 ps
shortest low phase, mux 0 and 1     625 ps                      625 ps
phases under 625 ps                 0                           0
verdict                             PASS                        PASS
Verilator build                     2 min                       8.6 min
simulation of 180 us                8 s                         31 s
==================================  ==========================  ===============================

The whole run took 9.2 minutes from an empty build folder. A rerun on an unchanged database keeps the
netlist's date, so Verilator skips the build and the run takes 38 s. Apart from the simulator's own
report, the bench log of the netlist is the same as that of the RTL run, line for line.

The kit's Verilog models
------------------------

The kit's Verilog cell models (``$FLOW_HOME/platforms/asap7/verilog/stdcell``, RVT only, with copies
renamed for LVT and SLVT) were tried first. The build took 19 minutes, and the bench failed at 153 ns
with responses carrying the data of an earlier line::

    153.176 ns BENCH FAIL response tag 1713 ld-id 8 poison 0 data 3f86803c...9dfc9ea45c differs from request 3 (sub 3 slot 0 state 3 reset 0)

Their flops are user-defined primitives whose outputs change in the active region. At zero delay a flop
behind a deeper chain of clock buffers then takes the new value of a flop before it on the same edge. A
two-flop case with three buffers on the second flop's clock showed this with the kit's models and not with
the Liberty models, whose flops use non-blocking assignments. The failure also shows that the bench catches
a netlist whose data slips by one cycle.

What this run cannot show
-------------------------

The run has no cell or wire delay. The phases measured at the mux outputs are those of the netlist's logic
at zero delay. They show that the legs' handshake, as built, neither opened both legs nor cut a phase short
in 202 switches at random source phases, but not the pulse that the cells' delays make at the merge cell.
Each leg's enable must change while that leg's clock is low at the merge cell's pins, and whether it does
depends on the clock paths to the enable flop and to ``A1`` or ``B1``. In ``route-2`` the flops on
``mema_clk`` in both muxes take their clock through 14 buffers from the port, 13 of them delay buffers of
the clock tree (``delaybuf_32_mema_clk`` to ``delaybuf_44_mema_clk``), while ``A1`` of the merge cells
takes it through 3 (mux 0) and 2 (mux 1). The flops on ``memb_clk`` take theirs through 1 buffer and
``B1`` through 2. Metastability in the synchronizers is not modelled.

The clock mux and its select synchronizers are covered in timing as follows (Constraints, Clocks and
modes, and Crossings and asynchronous inputs):

* No generated clock is defined. The clocks are defined on their ports and reach the registers through
  the muxes. In ``ddr6400`` and ``ddr4800`` case analysis on the merge cells' enables
  (``u_clock_mux0/u_merge/u_cell`` and ``u_clock_mux1/u_merge/u_cell``, pins ``A2`` and ``B2``) passes
  ``mema_clk`` or ``memb_clk`` through both muxes with ``scan_mode`` at 0, and in ``shift`` every root
  passes ``scan_clk``. Sign-off's slack check (setup, hold, recovery, removal, gating and pulse width in
  every mode at every corner) and ``make check_clock_tree`` therefore see each rate's steady state
  through the mux cells, not the switch.
* The select synchronizers' paths are bounded at 800 ps by ``set_max_delay -ignore_clock_latency``
  without a hold check: from ``ring_clk`` to the raw memory clocks (the mux select into its
  synchronizers), from the raw memory clocks back to ``ring_clk`` (the leg state), and between the two raw
  memory clocks (the handshake between the legs). In ``shift`` the same bounds hold with ``scan_clk`` in
  place of ``ring_clk``.
* Sign-off's crossings check takes two ``[[crossing]]`` entries of the sign-off configuration:
  ``u_ring_node.u_rate_switch.rate_in_force`` as a synchronizer, gated by ``u_clock_mux*.on_a`` and
  ``u_clock_mux*.on_b``, and ``u_clock_mux*.on_a`` and ``u_clock_mux*.on_b`` as synchronizers, gated by
  ``rate_in_force``. The check is structural and leaves pulse widths to the bench.
* The four crossings from the muxes' leg state to the ring node are not seen by the crossings check,
  because the mode SDCs hold the enables constant (Integration notes, Known estimates and weaknesses).

A timer session on the database of ``route-2`` without parasitics, with the ``ddr6400`` SDC, found the
leg-state paths to the ring node's synchronizer (``u_ring_node.u_rate_switch.u_mux_state_sync``) and to
the other leg under their 800 ps bounds. With default settings it found no check that ends at the merge
cells' ``A2`` or ``B2`` pins, with any of the three mode SDCs or with the flow's. Whether sign-off's slack
check, which lists gating among its checks, makes one there was not established. Until it is, the shortest
phase at a mux output during a switch with real delays is unchecked.

Only seed 21 was run, from one random start of the registers without reset.
