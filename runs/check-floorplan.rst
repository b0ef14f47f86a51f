Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` holds the placed database and the flow's settings to the
floorplan and scan targets. To see it fail, ``make check_floorplan_bad_input`` moves one DFI pin of
the placed database to the north edge (``tests/cases/check_floorplan_wrong_pin_side.tcl``) and runs
the check on the copy, which must fail.

On the databases of ``place-1.rst`` and ``place-4.rst`` the check passed on the placed database
itself and failed on the copy, exiting with 1::

    FAIL pin_sides: 1 ports off their edge {dfi0_rddata[0] on the north edge}
    FAIL dfi_order/0: dfi0 pins from 12.0 to 100.0 um, column 3.0 to 53.0
    check_floorplan: 2 checks failed

The make target itself fails if the check passes the copy.
