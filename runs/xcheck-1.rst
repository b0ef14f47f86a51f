Four-state check after reset
============================

``tests/xcheck/run.sh`` simulates the RTL in Icarus with every input idle and known, all three resets asserted for 100 ns with every clock running, and then samples ``req_ready``, ``sched_valid``, ``sched_flush``, ``flit_valid``, ``ring_out_valid`` and ``rate_sel`` at 64 core edges after the resets have ended. The macros and the clock-mux cell use their behavioural models, so every register starts unknown.

::

    XCHECK PASS: 64 samples of 6 control outputs, none unknown

Seen to fail
------------

Two planted faults in copies of the RTL were not caught, because the output they touch becomes known by itself within a few cycles: ``ring_out_valid`` without its reset (it takes the idle input two ring cycles later) and the rate in force without its power-up value (``rate_sel`` is forced to 0 while the memory side is in reset). A third copy, with the reset of ``flush_active`` in ``rra_req`` removed, failed as it must, since with no flush answer the flag never leaves its unknown start::

    unknown control output at 197000: req_ready=x sched_valid=0 sched_flush=1 flit_valid=0 ring_out_valid=0 rate_sel=0
    XCHECK FAIL: 64 samples with an unknown control output

The check therefore finds a control output that stays unknown, not one that settles on its own after reset. Gate-level starts from random and all-ones states are left to the sign-off gate simulation.
