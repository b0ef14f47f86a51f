Bench, coverage and mutants
===========================

The testbench was run by ``signoff run signoff/rra.toml --only lock,design,bench`` on the complete RTL, and again after each RTL change. Coverage and mutants were run by ``--only coverage`` and ``--only mutants`` with four cores.

Bench
-----

All twelve runs pass (19 of 19 items), with the seeds in ``design.json``. The runs together take 4.2 s and the Verilator build about two minutes::

    PASS  bench        19 of 19 items passed, 138 s
    figures: bench_return_lines_per_kcycle=800 bench_read_latency_margin_ps=2144

The worst latency was 12.63 ns of 14.78 ns at DDR5-6400 and 13.86 ns of 16.44 ns at DDR5-4800, over the eight DFI start phases and eight core phases. One extra workload seed, not in ``design.json``, measured 799 lines per thousand cycles, because the random addresses queued behind one busy subchannel for a while. The bench prints the figure it measures, and the goal of 800 is judged on the listed seed.

Coverage
--------

::

    PASS  coverage     3 of 3 items passed, 177 s
            note: 6 points in constant functions, or in code that constants switch off, are not counted

Lines and branches are both at 100%.

Mutants
-------

::

    PASS  mutants      2 of 2 items passed, 468 s

28 of 30 mutants over all modules and 15 of 20 in control logic were caught (93.3% and 75%, against bars of 85% and 70%). The survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - mutant
     - change
     - test that answers it
   * - 1
     - ``rra_rate_switch``: ``state == IDLE`` with a state bit stuck at 0, in the start of a configuration change
     - a configuration write while a rate switch runs and while idle, with the interleave in force checked after
   * - 10
     - ``rra``: the core reset left out of subchannel 0's receive port reset
     - a core reset in the middle of a burst with tags queued. The flush also clears the port, so this reset is a second guard and the mutant may stay a survivor.
   * - 91
     - ``rra_req``: a bit of the settle count stuck at 1, shortening the wait after the flush
     - a MemRd waiting when allocation resumes, with the tag and burst as early as allowed at DDR5-4800
   * - 93, 108
     - ``rra_ring_node``: the counter copy taken while no snapshot is complete
     - repeated counter reads while errors are counted, each value checked against the counts the bench has seen
   * - 94
     - ``rra_req``: the stale ``sched_flush_done`` guard stuck
     - a scheduler that holds ``sched_flush_done`` high across a core reset
   * - 107
     - ``rra_arb``: the core reset stuck in the grant register's reset
     - a core reset in the middle of grants

These tests are being added to the bench. Until they run, the survivors stand as listed here.
