# physical design flow: synth, floorplan, place, cts, route, final
include flow/flow.mk
include flow/views.mk
include tests/tests.mk
include tests/checks.mk
