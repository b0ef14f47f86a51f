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

The first run, on the bench as first written::

    PASS  mutants      2 of 2 items passed, 468 s

caught 28 of 30 mutants over all modules and 15 of 20 in control logic (93.3% and 75%, against bars of 85% and 70%). Each survivor then got a test written from the specification, and the directed cases of the second review and of the model check were added to the same twelve runs (the runs now take 16.3 s together). The second run, ``--only lock,design,bench,mutants`` with six cores::

    PASS  bench        19 of 19 items passed, 125 s
    PASS  mutants      2 of 2 items passed, 343 s
    mutants_percent 96.7, control_mutants_percent 80.0

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - mutant
     - change
     - new test
     - outcome
   * - 1
     - ``rra_rate_switch``: ``state == IDLE`` with a state bit stuck at 0, in the start of a configuration change
     - configuration written during a rate switch, interleave in force read back in consecutive ring cycles
     - caught
   * - 91
     - ``rra_req``: a bit of the settle count stuck at 1, shortening the wait after the flush
     - MemRd waiting when allocation resumes, tag and burst as early as allowed, DDR5-4800
     - caught
   * - 10
     - ``rra``: the core reset left out of subchannel 0's receive port reset
     - core reset in mid-burst with tags queued (8 times)
     - survives: the flush's drop clears the same registers about 3 ns later, and the queue is held in reset meanwhile
   * - 93, 108
     - ``rra_ring_node``: the counter copy taken while no snapshot is complete
     - counters read every ring cycle under load, each value checked against the counts seen
     - survive: the copy only takes real counter values sooner
   * - 94
     - ``rra_req``: the stale ``sched_flush_done`` guard stuck at 1
     - answer held high across a core reset (21 offsets)
     - survives: it differs only if done rises with no flush request, or in the same cycle as the request
   * - 107
     - ``rra_arb``: the core reset stuck in the grant register's reset
     - core reset in the middle of grants (6 times)
     - survives: the register clears within three cycles, and a reset lasts at least 36

The survivors' draw numbers moved by one in the second run (108 and 109 for the counter copy). Each remaining survivor was run against every test and changes nothing seen at the ports.

Counter snapshot through a core reset
-------------------------------------

Before the repair of ``86a218e`` the core's snapshot registers reloaded the cleared counters and the default ``INTERLEAVE`` in every cycle of a core reset, while the ring node could still copy them on the old acknowledge. The case ``core_reset_snapshot`` (in the ``core_reset`` run) asserts ``core_rst_n`` at 18 phases across the six ring cycles of the snapshot handshake, reads ``CORRECTED``, ``POISONED`` and ``INTERLEAVE`` over the ring during the reset, and expects the values from before it, then the cleared counters and the default ``INTERLEAVE`` after the release. It reads only ports, so it runs on the netlists too. On the RTL before the repair, with the new bench, the run failed in 5 of the 18 passes::

    24574.209 ns BENCH FAIL core reset at snapshot phase 0.000 ns: CORRECTED, POISONED and INTERLEAVE read 00000000 00000000 00000002, before the reset 00000001 00000002 00000049
    ...
    39562.209 ns BENCH FAIL core reset at snapshot phase 22.667 ns: CORRECTED, POISONED and INTERLEAVE read 00000000 00000000 00000002, before the reset 00000004 00000001 0000002d
    BENCH FAIL 5 checks failed

Seeds 1 to 6 and 8 to 11 of the same run, outside ``design.json``, failed 4 to 6 passes each on the old RTL. On the repaired RTL every listed run passes. At seed 9, also outside ``design.json``, the ``core_reset`` run fails with and without the new case, on an older case's own precondition ("core reset came with too little traffic in the scheduler"); the listed seed is 7.

The bench, coverage and mutants on the repaired RTL with the new case, from ``.ci/run`` on a clean checkout of ``621d88c`` (six cores)::

    PASS  coverage     3 of 3 items passed, 143 s
    PASS  bench        19 of 19 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 370 s
    mutants_percent 96.7, control_mutants_percent 80.0

The survivors are the five of the table above. The counter copy's two survivors (93 and 109 in this draw) still survive: with the snapshot held through the reset, a copy taken in every ring cycle shows the same values at the ports in a simulation without delays.
