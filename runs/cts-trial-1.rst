Clock tree trial
================

A first clock tree was built on the second placement (``place2.odb``, before the grid change of the third) to see what the tree step needs. It ran the stock ``do-cts`` with 4 threads, ``SKIP_CTS_REPAIR_TIMING = 1``, ``HOLD_SLACK_MARGIN = 20`` and a post-tree hook that sets ``clock_tree_built``, sources the flow SDC again, runs ``repair_timing_helper`` and legalises. The register-file clock pins stayed on the tree builder's macro trees, and no clock wire layer was set. The scripts were scratch copies in the build folder, so this record is the only trace of them.

Result
------

The tree builder made separate macro and register trees for each root::

    [INFO CTS-0011]  Clock net "core_clock" for macros has 22 sinks.
    [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 9305 sinks.
    [INFO CTS-0011]  Clock net "g_sub\[0\].u_cq.write_clk" for macros has 10 sinks.
    [INFO CTS-0011]  Clock net "g_sub\[0\].u_cq.write_clk_regs" for registers has 2612 sinks.

Repair against the flow SDC found 6,717 setup and 13,500 hold endpoints and inserted 12,355 hold buffers (5.4% more area). It left a setup WNS of -675.7 ps at ``g_sub[1].u_rx.tag_slot_q[3]``, a DFI tag input register, and a hold WNS of -97.2 ps at ``g_sub[3].u_rx.data_q[157]``, a DFI data input register::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12355 hold buffers.

``make timing TIMING_STAGE=4_cts`` on the same database with the ``ddr6400`` SDC, with propagated clocks but no parasitics from routing, gave:

=========  ==============  =============
clock      setup WNS (ps)  hold WNS (ps)
=========  ==============  =============
core_clk              5.3           13.5
mema_clk             63.8           -3.4
memb_clk            702.2           24.7
ring_clk           1719.2           17.2
=========  ==============  =============

Diagnosis
---------

The mode SDC, which times one rate at a time, is nearly clean on this database. The flow SDC read again on the same ``4_cts.odb`` gives correct reference-pin delays, and the tag input path then has +480 ps, so the -675.7 ps that repair reported was not a fault of the flow SDC's port budgets but a figure of the repair run itself, which was not traced further. The DFI hold misses come from the two channel trees' latencies, which differ by about 90 ps. The next tree must balance the two channel trees, move the register-file clock pins onto the register trees as the plan states, and set the clock wire layer, before hold repair is judged.

Not checked
-----------

The ``ddr4800`` and ``shift`` modes, clock skew and insertion, and routing were not run on this database.
