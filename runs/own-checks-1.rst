Own checks seen to fail
=======================

The own checks of ``tests/checks.mk`` measure what ``signoff`` does not: clock skew and insertion per
tree, mode and corner with the DFI insertion match between the rates (``check_clock_tree``), the
arrival spread of the Gray completion pointers at their first synchronizer stage
(``check_gray_skew``), utilization and outline (``check_area``) and the SLVT share of the cells
(``check_vt``). Each timing figure comes from an OpenROAD session of its own for one mode and one
corner, and a session that stops leaves its figures unfinished, which fails the check. Each check
has a ``_bad_input`` target that spoils a copy of the database and must see the check fail at the
spoiled item. This record shows each of them failing once, on the databases of ``route-1`` at commit
``5f91fa9``; their figures on the routed database are in ``route-1.rst``.

``check_area`` and ``check_vt``, on ``2_floorplan.odb``
-------------------------------------------------------

A utilization bound of 50% below the measured 60.9%, and a copy of the die 1 um wider than the
floorplan::

    utilization (%)                      60.9           at most 50  FAIL
    die (um)                207.550 x 137.700    206.550 x 137.700  FAIL

A copy in which cells were swapped to SLVT until the share passed its bound::

    SLVT share 26.0%, at most 25%: FAIL

``check_gray_skew``, on ``4_cts.odb``
-------------------------------------

Sixteen delay cells ahead of the first synchronizer stage of pointer bit 0 of subchannel 0. Only that
subchannel fails, at both corners and in both functional modes, and the report names the bit::

    0          ddr6400  slow   mema_clk     6          342.6       2219.1      1876.6   800  FAIL
    0          ddr6400  fast   mema_clk     6          216.7       1074.1       857.4   800  FAIL
    1          ddr6400  slow   mema_clk     6          336.0        431.5        95.5   800  pass
    subchannel 0 ddr6400 slow: latest at g_sub[0].u_cq.u_pointer_sync.meta_q[0]$_DFF_P_ from g_sub[0].u_cq.write_gray_q[0]$_SDFFE_PN0P_

``check_clock_tree``, on ``4_cts.odb``
--------------------------------------

Four delay cells in the clock of one DFI capture register of subchannel 0. That tree's skew and
insertion jump, and the report names the register as the latest pin::

    ddr6400  slow   mema_clk  u_clock_mux0            2632     361.8          640.0  80/380  FAIL skew, insertion
    ddr6400  slow   mema_clk  u_clock_mux1            2632      67.4          366.9  80/380  pass
    ddr6400 slow mema_clk u_clock_mux0: latest 640.0 ps at g_sub[0].u_rx.data_q[0]$_DFF_P_/CLK

The database itself already fails this check (core insertion and channel skew, ``route-1.rst``), so
the bad-input target also requires the spoiled register to be named as the latest pin; it is.

Not seen
--------

``views_check``, on the views of ``route-1``
---------------------------------------------

``make views_check_bad_input`` wrote the ``ddr6400`` fast model again with both corners loaded in one
session, and the views check failed on it, as the fast model then takes the slow clock-to-output::

    FAIL liberty/ddr6400/corners: shortest clock-to-output 219.4 ps fast, 216.8 ps slow, ratio 1.01 (at most 0.9)
    views: FAIL, 1 failed

The proof behind the shift exception fails on a cell spoiled to depend on D while SE is 1
(``make scan_function_bad_input``, in CI)::

    FAIL SDFHx1_ASAP7_75t_L in scan_function_bad.lib: with SE = 1 the next state depends on D: (!D * !SE) + (!D) + (SE * !SI)
    check_scan_function: 8 failed of 8 cells

The scan shift simulation was seen to fail in ``scan-1.rst`` and the floorplan check in
``check-floorplan.rst``. The bad-input targets above were run on the placed and tree databases, not on the routed
one; ``make signoff`` runs them on the routed one.
