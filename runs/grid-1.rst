grid-1: the register-file grid rebuilt on route-2
=================================================

``signoff-2`` measured a static drop of 3.19% (22.3 mV) on VDD at ``g_sub[3].u_landing.g_bank[3]``
(166.9, 70.2) against the specification's 2.5% (17.5 mV)::

    Worstcase IR drop: 2.23e-02 V
    Percentage drop  : 3.19 %

Cause
-----

The drop map of ``signoff-2`` (worst drop in mV in bins of 12 by 10 um, lower left corners in um) shows
that the drop sits on the register files and not in the logic. Every upper-tier macro (row 70) reads 21 to
22 mV and every lower-tier macro (row 40) 15 to 16 mV, while the logic between them reads 3 to 7 mV::

      y \ x    0   12   24   36   48   60   72   84   96  108  120  132  144  156  168  180  192
        130    . 15.8  5.5  4.6  4.2  4.3  4.5  5.3  5.5  6.9  7.0  7.2  7.4  6.9  6.0  5.1  4.3
        110 15.2  5.7  3.3  2.9  2.9  3.5  4.0  4.0  4.1  3.7  3.8  3.4  4.2  4.2  3.8  3.4  3.4
         70  1.4 22.3  2.7 22.1  5.3 21.5  5.7 21.7  3.9 21.3  4.5 21.2  4.3 22.3  5.9 22.3  2.4
         60  1.7  6.5  6.9  9.3  5.0  3.3  7.3  5.6  4.5  4.5  4.0  3.8  5.1  6.4  7.5 11.3  3.3
         50  3.8 17.9 15.3  3.9  3.5  3.1 13.3  7.1  5.9  3.3 10.1 11.1  5.1  4.8 11.5 17.3  3.5
         40 15.7  6.7 15.3 15.5  2.6 15.3 15.4  4.1 15.3  2.5 15.5 15.3  3.8 15.7 15.3  5.3 16.3

At sign-off's workload each register file draws 7.1 mW, about 10 mA, not the 2.6 mA of the plan. Its
current enters at the middle of each M4 supply stripe, runs along the three M5 straps of the macro grid to
the two core M8 straps that cross an upper-tier macro (three for the lower tier), and climbs to them
through six stacks of four cuts on V5, V6 and V7. The segment currents of ``ir/VDD.current.csv`` put 1.6
to 1.9 mA through each stack, which costs about 13 mV in the stacks and 3 mV along the M5 straps. The
logic current does not set the worst point, so the fix is in the grid.

Fix
---

Over every register file the macro grid now has M6 straps (0.288 um at 2.7 um pitch) across its M5 straps
and M7 straps (0.544 um at 2.7 um pitch) across those, and the M7 straps meet the core's M8 straps with
full via arrays. V6 and V7 take a cut pitch of 0.08 um to keep their 45 nm spacing. The stacks from M5
straight to M8 are no longer used over the macros. M7 carries 3.1% of its tracks in signals, so the straps
cost little there, and they take 21% of M6 over each macro.

The new grid was built on the routed database of ``route-2`` (``pdngen -ripup``, then the grid script, then
``pdngen``), and the drop was solved with sign-off's own instance powers, resistances and M9 sources from
``signoff-2``. The signal wires stay where they were, so this run measures the grid alone and says
nothing of routing.

======================================  ==================  ==================
figure                                  ``signoff-2``       ``grid-1``
======================================  ==================  ==================
worst drop on VDD                       22.3 mV (3.19%)     17.9 mV (2.56%)
worst point                             upper-tier macros   register-file clock buffers
upper-tier macros                       21.2 to 22.3 mV     5.6 to 7.5 mV
lower-tier macros                       15.3 to 16.3 mV     5.0 to 7.5 mV
======================================  ==================  ==================

The same map after the change::

      y \ x    0   12   24   36   48   60   72   84   96  108  120  132  144  156  168  180  192
        130    . 15.8  5.5  4.6  4.2  4.3  4.5  5.3  5.5  6.9  7.0  7.2  7.4  6.9  6.0  5.1  4.3
        110  4.1  5.7  3.3  2.9  2.9  3.5  4.0  3.9  4.1  3.7  3.8  3.4  4.2  4.2  3.8  3.4  3.4
         70  1.4  6.5  2.7  7.5  5.3  6.0  5.7  6.2  3.9  5.8  4.5  5.6  4.3  6.9  5.9  6.7  2.4
         60  1.7  6.5  6.9  9.3  5.0  3.3  7.3  5.6  4.5  4.5  4.0  3.8  5.1  6.4  7.5 11.3  3.3
         50  3.8 17.9 15.3  3.9  3.5  3.0 13.3  7.1  5.8  3.3 10.2 11.1  5.1  4.8 11.5 17.3  3.6
         40  5.1  6.7  7.5  5.0  2.6  5.0  5.0  4.1  5.1  2.5  5.1  4.9  3.8  5.2  5.4  5.3  6.0

The worst points are then the ``BUFx24`` clock buffers of the register files (``clkbuf_macro_6`` and ``_7``
at (23.0, 58.6), 17.9 mV; ``clkbuf_macro_38`` and ``_39`` at (183.1, 58.6), 17.3 mV;
``clkbuf_macro_40`` and ``_41`` beside the tag table at (13.3, 133.7), 15.8 mV). Each stood where its
register-file pin is, at the end of a row beside a macro, whose halo cuts the nearest core M5 strap, and
drew its current over up to 5 um of M1 and M2 rail. The tree stage now places each such buffer on the
nearest core M5 strap. That change was not measured here, because it moves cells. The release run measures
both changes together.
