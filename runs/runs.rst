Runs
====

Each run of the flow that decided something, with its record. Setup is the worst slack over every
mode and clock at the slow corner, hold the worst at the fast corner, both with ideal clocks and
before hold repair while the tree is not built. Overflow is that of a global route of the placed
database, and the area counts cells and macros. An empty field was not measured. The clock tree trial's figures are from the ``ddr6400`` SDC with propagated clocks, the others from every mode with ideal clocks.

=============  ==================  ==============  ==============  =============  ========  ===  ==========  ===================
run            stage reached       setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  overflow  DRC  area (um2)  record
=============  ==================  ==============  ==============  =============  ========  ===  ==========  ===================
synthesis-1    synthesis                                                                         14,839      ``synthesis-1.rst``
place-1        detailed placement  21.3            0               -9.4           0              16,158      ``place-1.rst``
place-2        detailed placement  5.8             0               -9.6                          16,229      ``place-2.rst``
place-3        detailed placement  44.7            0               -16.2          0              16,234      ``place-3.rst``
place-4        detailed placement  43.4            0               -16.2          0              16,234      ``place-4.rst``
cts-trial-1    clock tree          5.3                             -3.4                           16,229      ``cts-trial-1.rst``
route-1        GDS                 -1.8            -4.0            -107.4         0         219  16,486      ``route-1.rst``
route-2        GDS                 44.3            0               -30.0          0         0    16,649      ``route-2.rst``
grid-1         power grid only                                                                               ``grid-1.rst``
cts-5          global route        16.2            0               -9.8           0                          ``cts-5.rst``
rate-switch-2  netlist simulation                                                                            ``rate-switch-2.rst``
route-3        GDS                 22.8            0               -16.3          0         0    16,845      ``route-3.rst``
cts-6          clock tree                                                                                    ``cts-6.rst``
route-4        GDS                 39.2            0               -12.5          0         0    16,841      ``route-4.rst``
eco-1          ECO on route-4      40.3            0               9.4                                       ``eco-1.rst``
route-5        ECO (not ended)     45.3            0               3.3            0                          ``route-5.rst``
route-6        GDS                 45.3            0               3.3            0         0    16,999      ``route-6.rst``
route-7        detailed (stopped)                                                 0                          ``route-7.rst``
route-8        global route                                                       0                          ``route-7.rst``
route-9        GDS                 31.7            0               3.4            0         0    16,995      ``route-9.rst``
route-10       GDS                 1.7             0               -38.2          0         0    17,081      ``route-10.rst``
route-11       GDS                 15.1            0               2.1            0         0    16,944      ``route-11.rst``
=============  ==================  ==============  ==============  =============  ========  ===  ==========  ===================

``check-floorplan.rst`` records the floorplan check failing on a bad input. ``place.png`` is the
placement of place-4, ``route.png`` the routed block of route-11, both made by ``make picture``.
``own-checks-1.rst`` records each own check failing on its bad input.

route-1's figures are sign-off's (``signoff-1.rst``): setup at the slow corner over every mode with
extracted parasitics, TNS the sum over the 5 failing endpoints, hold the worst over every mode at both
corners (the shift mode's, on D pins that the shift does not observe), and DRC the markers of the one
failing rule in the windows that the deck sampled. Its area is ``check_area``'s cells and macros
without fill. route-2's figures are sign-off's too (``signoff-2.rst``), its hold the worst over every
mode at both corners (the shift mode's output hold at the fast corner), and DRC the markers of rules
that stock blocks do not break.

cts-5's figures are ``make timing``'s on its globally routed database with propagated clocks and
placement estimates of the wires; its hold is the worst over the functional modes at the fast corner.
grid-1 rebuilt only the power grid of route-2's routed database and solved its drop. rate-switch-2 is the
200-switch simulation on route-2's routed netlist.

route-3's figures are sign-off's (``signoff-3.rst``): setup at the slow corner over every mode, hold the
worst over every mode at both corners (one endpoint of the shift mode at the fast corner), DRC the
markers of rules that stock blocks do not break, and the area ``check_area``'s cells and macros without
fill.

``release-1.0.rst`` records the release run: ``make signoff`` and ``signoff run --release`` on route-3,
and the second DRC draw.

cts-6 has no figures in the table: its trials are estimates of single trees and repairs, recorded in
``cts-6.rst``. route-4's figures are sign-off's (``signoff-4.rst``): setup at the slow corner over every
mode, hold the worst over every mode at both corners (288 port paths into D pins in shift at the fast
corner), DRC the markers of rules that stock blocks do not break, and the area ``check_area``'s cells and
macros without fill.

eco-1's figures are sign-off's slack check on its second round (``eco-1.rst``): setup at the slow corner
and hold at both corners over every mode. route-5's figures are sign-off's slack check on its
routed database before the ECO, which did not end (``route-5.rst``), with the overflow of its global
route.

route-6's figures are sign-off's (``signoff-6.rst``): setup at the slow corner over every mode, hold the
worst over every mode at both corners (a shift-mode chain link at the fast corner), DRC the markers of
rules that stock blocks do not break, and the area ``check_area``'s cells and macros without fill.
route-7 was stopped in detailed routing and route-8 ended at global routing; only the overflow of their
global routes is given.

route-9's figures are sign-off's (``signoff-9.rst``): setup at the slow corner over every mode, hold the
worst over every mode at both corners (a path into the tag table's read address at the fast corner), DRC
the markers of rules that stock blocks do not break, and the area ``check_area``'s cells and macros
without fill. Its ECO met DRT-1231 and kept the routed database (``route-9.rst``).

route-10's figures are sign-off's (``signoff-10.rst``): setup at the slow corner over every mode, hold
the worst over every mode at both corners (a scan link at the fast corner, which the functional modes
time too), DRC the markers of rules that stock blocks do not break, and the area ``check_area``'s cells
and macros without fill. Its ECO round was stopped before it routed, and sign-off read the routed
database without an ECO (``route-10.rst``).

route-11's figures are sign-off's (``signoff-11.rst``): setup at the slow corner over every mode, hold
the worst over every mode at both corners (a scan link in a tag fifo at the fast corner), DRC the
markers of rules that stock blocks do not break, and the area ``check_area``'s cells and macros
without fill, after the setup ECO's six swaps (``route-11.rst``).
