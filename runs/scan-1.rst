Scan shift simulation
=====================

``tests/scan/run.sh`` wrote the netlist of the fourth placement (``place-4``, chains stitched after the first global placement), built cell models from the slow-corner Liberty files with Yosys, and shifted eight zeros and then 0011 repeated through all sixteen chains in Icarus with ``scan_mode`` and ``scan_en`` high and only ``scan_clk`` running. ``scan_in`` changes and ``scan_out`` is strobed just after each falling edge, so a chain of L flops must show each bit exactly L cycles later, inverted when L is odd because every scan flop has only an inverted output. A falling-edge flop at the end of a chain would show its bit one cycle early.

Result
------

::

    chain 0: 874 flops, 184 bits compared
    chain 6: 1034 flops, 24 bits compared
    chain 15: 346 flops, 712 bits compared
    SCAN PASS: 16 chains, longest 1034 flops

Every chain shifted with its stated length and inversion. The run took about three minutes.

Seen to fail
------------

The same run with a copy of the stitch report in which chain 15 is one flop longer than it is (its first flop listed twice) failed, as a chain that empties one cycle early or late must::

    chain 15: 347 flops, 711 bits compared
    SCAN FAIL: 360 mismatches

Not checked
-----------

The final routed netlist does not exist yet, so the check ran on the placed one. ``make scan`` runs it on the final database once there is one. Capture mode is not simulated.
