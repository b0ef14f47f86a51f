Runs
====

Each run of the flow that decided something, with its record. Setup is the worst slack over every
mode and clock at the slow corner, hold the worst at the fast corner, both with ideal clocks and
before hold repair while the tree is not built. Overflow is that of a global route of the placed
database, and the area counts cells and macros. An empty field was not measured. The clock tree trial's figures are from the ``ddr6400`` SDC with propagated clocks, the others from every mode with ideal clocks.

===========  ==================  ==============  ==============  =============  ========  ===  ==========  ===================
run          stage reached       setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  overflow  DRC  area (um2)  record
===========  ==================  ==============  ==============  =============  ========  ===  ==========  ===================
synthesis-1  synthesis                                                                         14,839      ``synthesis-1.rst``
place-1      detailed placement  21.3            0               -9.4           0              16,158      ``place-1.rst``
place-2      detailed placement  5.8             0               -9.6                          16,229      ``place-2.rst``
place-3      detailed placement  44.7            0               -16.2          0              16,234      ``place-3.rst``
place-4      detailed placement  43.4            0               -16.2          0              16,234      ``place-4.rst``
cts-trial-1  clock tree          5.3                             -3.4                           16,229      ``cts-trial-1.rst``
===========  ==================  ==============  ==============  =============  ========  ===  ==========  ===================

``check-floorplan.rst`` records the floorplan check failing on a bad input. ``place.png`` is the
placement of place-4, made by ``make picture``.
