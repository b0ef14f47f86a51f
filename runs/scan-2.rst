Scan shift simulation of the routed netlist
===========================================

``make scan`` on the final database of ``route-1``: ``tests/scan/run.sh`` wrote the routed netlist
without physical-only cells (hold and clock buffers included), built cell models from the slow-corner
Liberty files, and shifted eight zeros and then 0011 repeated through all sixteen chains in Icarus with
``scan_mode`` and ``scan_en`` high and only ``scan_clk`` running, as in ``scan-1.rst``. A chain of L
flops must show each bit exactly L cycles later, inverted when L is odd.

::

    chain 0: 874 flops, 184 bits compared
    chain 6: 1034 flops, 24 bits compared
    chain 14: 1033 flops, 25 bits compared
    chain 15: 346 flops, 712 bits compared
    SCAN PASS: 16 chains, longest 1034 flops

Chains 0 to 5 (874 flops) are on the channel trees, 6 to 14 on the core tree and 15 on the ring tree.
Every chain shifted with its stated length and inversion, so the falling-edge flops stand at the head of
each chain (DR-6) in the routed netlist too. The simulation is zero-delay: the chains' hold timing is
judged by sign-off's ``shift`` mode, not here. It was seen to fail on a spoiled chain table in
``scan-1.rst``; that was not repeated on the routed netlist. Capture mode is not simulated.
