release-1.0: the release run
============================

Release 1.0 is the routed database of ``route-3``. ``make signoff`` was started in a clean checkout of
``0dce8d1`` on 8 threads with an empty ``build/``, and ran synthesis, floorplan, placement, clock trees,
global and detailed routing there. Its final stage stopped in the ECO on a faulty report path
(ODB-0269, ``route-3.rst``). After commit ``d1856cc``, which changed that one line of ``flow/eco.tcl``,
``make signoff`` was started again in the same checkout. The stages before the final one were not
rebuilt, because their inputs did not change by a byte, and the final stage (fill, extraction, the
shift-mode hold ECO, final report and GDS), the whole ``signoff run --record`` and every own check ran
at ``d1856cc``. The tag ``v1.0`` is on the commit that carries this record. Its design, flow,
constraint and sign-off files are those of ``d1856cc``, apart from ``signoff/pending``, and its other
changes are documents and records.

Time
----

============================================  ==============
step                                          time
============================================  ==============
synthesis to detailed routing (``0dce8d1``)   1 h 53 min
final stage with the ECO (``d1856cc``)        45 min
whole ``signoff run --record``                30 min
own checks and their bad inputs               38 min
============================================  ==============

Verdicts
--------

``make signoff`` fails, as it must while anything is open. The sign-off run ended::

    SIGNOFF FAIL rra (not signed off): 23 passed; failed: rtl, ir; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``rtl`` and ``ir`` failed only because their pending rows from ``route-2`` had nothing failing under
them. The rows were then removed, and ``signoff run signoff/rra.toml --release`` was run on the same
database with the new ``signoff/pending``::

    SIGNOFF FAIL rra (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars the open ``slack`` and ``clocks`` items fail. ``rtl`` and ``ir`` pass, and so do
the other 24 checks. The run took 51 minutes at 6 threads beside the own checks.

Own checks, each with its bad input where it has one:

::

    PASS check_floorplan
    PASS check_floorplan_bad_input
    FAIL check_clock_tree, see build/check_clock_tree.log
    PASS check_clock_tree_bad_input
    PASS check_gray_skew
    PASS check_gray_skew_bad_input
    PASS check_area
    PASS check_area_bad_input
    PASS check_vt
    PASS check_vt_bad_input
    PASS scan
    PASS scan_function
    PASS scan_function_bad_input
    PASS xcheck
    PASS rate_switch
    PASS rate_switch_netlist
    PASS views
    PASS views_check_bad_input

``check_clock_tree`` fails on one item, channel 0's skew of 81.0 ps in shift at the slow corner against
80 ps. ``rate_switch_netlist`` gave 202 switches, 24,240 lines once and intact and a shortest phase of
625 ps at both muxes on the netlist of ``route-3`` at zero delay, as ``rate_switch`` did on the RTL of
``bff9c0f``. Both results files are committed (``tests/rate_switch/results.txt`` and
``results_netlist.txt``, which names the database by its hash); the netlist file was written again with
the run name ``route-3`` after ``make signoff``, from the same database, because the automatic name was
that of the checkout. ``views`` wrote all 15 views, one corner a session, and checked them: 2,185 pins
in each Liberty view match the abstract, and the shortest clock-to-output is 183.8 ps fast against
327.8 ps slow (``ddr4800``), so no fast view carries slow delays. Every bad input failed as it must.

The ``drc`` check was also run with ``--seed 2``, which draws another 59 of the die's 294 windows. It
passed, with 31,034 markers in 17 rules that stock blocks break too and none in any other rule. The
default draw had 30,501 markers in 18 such rules and none in any other.

Figures
-------

The figures of this run are in ``signoff-3.rst`` and ``route-3.rst`` and in the README's table.

Open and unchecked
------------------

* Shift-mode hold at the fast corner, -16.3 ps from ``core_rst_n`` into
  ``u_core_reset_sync.meta_q$_DFF_P_/D``, one of 19,172 endpoints. The flop's clock leaf
  (``clknet_leaf_307_core_clock``) spans 47 um across a register-file pair, so its clock arrives 81 ps
  after the port reference. The tree stage met the path on placement estimates, and the ECO leaves port
  paths into D pins out.
* Clock-pin slew at TT, 128.08 ps against 60 ps on 43 of 14,875 pins, on the same leaf. The tree stage's
  leaf split took 8 leaves but not this one, and why was not established.
* Channel 0's tree skew in shift at the slow corner, 81.0 ps against 80 ps (own check).
* Not checked anywhere: the pulse at the clock muxes' merge cells during a rate switch with real cell
  delays (no timing check ends at their enable pins), and the DRT-1231 retry of the ECO, which this run
  did not need.
* The register files have typical-only views, so the Liberty views, the power and the drop at the macros
  are estimates.
