FLOW_WORK ?= build/flow
NUM_CORES ?= 8
DECODE_LANES ?= 2
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/rra/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/rra/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# The platform sets its own list after the design's, so the flow's list goes on the command line.
# Synthesis must not map to scan flops, but once they are swapped in, repair may size them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
synth synth_area: FLOW_DONT_USE += SDF*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	VERILOG_FILES='$(abspath $(RTL_FILES))' \
	DECODE_LANES=$(DECODE_LANES) \
	NUM_CORES=$(NUM_CORES) \
	CLOCK_NDR=$(CLOCK_NDR) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# CLOCK_NDR = 1 gives the clock nets a wide rule in the tree stage (flow/cts.mk); off by default, and a
# build with 0 keeps the stage keys of the flow before the switch
CLOCK_NDR ?= 0
STAGE = STAGE_VARIABLES='DECODE_LANES=$(DECODE_LANES) $(FLOW_DONT_USE)$(if $(filter-out 0,$(CLOCK_NDR)), CLOCK_NDR=$(CLOCK_NDR))' \
	flow/stage.sh $(FLOW_STAMPS)

FLOW_COMMON = flow/config.mk $(wildcard constraints/rra_flow.sdc constraints/*.tcl)

.PHONY: synth synth_area floorplan place cts grt route final

synth:
	$(STAGE) synth - $(RTL_FILES) $(FLOW_COMMON) flow/synth.mk -- \
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

synth_area: synth
	$(STAGE) synth_area synth flow/synth_area.tcl -- \
		$(ORFS) run-yosys RUN_YOSYS_ARGS='-c $(CURDIR)/flow/synth_area.tcl'

floorplan: synth
	$(STAGE) floorplan - $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_COMMON) \
		flow/floorplan.mk flow/scan_swap.tcl flow/macros.tcl flow/power.tcl -- \
		$(ORFS) do-floorplan

place: floorplan
	$(STAGE) place floorplan flow/place.mk flow/scan_stitch.tcl flow/pins.tcl flow/port_buffers.tcl -- \
		$(ORFS) do-place

cts: place
	$(STAGE) cts place flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/shift_hold.tcl flow/setup_recover.tcl flow/setup_check.tcl \
		constraints/rra_shift.sdc -- $(MAKE) --no-print-directory cts_steps

# the tree with the functional repair, then the shift-mode hold repair (register paths, port paths into
# D pins whose port has functional setup to spare, every port path), the functional setup repair with
# the delay cells held, and the functional setup check
.PHONY: cts_steps
cts_steps:
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
		SHIFT_HOLD_INPUT=4_1_cts.odb SHIFT_HOLD_PORTS_TO_D=0
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_3_shift_hold_port_room \
		SHIFT_HOLD_INPUT=4_cts.odb SHIFT_HOLD_PORTS_TO_D=room
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_4_shift_hold_ports \
		SHIFT_HOLD_INPUT=4_cts.odb SHIFT_HOLD_PORTS_TO_D=1
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/setup_recover.tcl RUN_LOG_NAME_STEM=4_5_setup_recover
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/setup_check.tcl RUN_LOG_NAME_STEM=4_6_setup_check

grt: cts
	$(STAGE) grt cts flow/route.mk flow/grt_post.tcl -- $(ORFS) do-5_1_grt

route: grt
	$(STAGE) route grt -- $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: route
	$(STAGE) final route flow/flow.mk flow/layer_rc.tcl flow/eco_room.tcl flow/eco.tcl flow/eco_setup.tcl flow/setup_check.tcl constraints/rra_shift.sdc -- $(MAKE) --no-print-directory final_steps

# Fill and a first extraction, the functional slack of that routed database (flow/eco_room.tcl), the
# slew and shift-mode hold ECO on it (flow/eco.tcl) and the final report with a new extraction, a second
# round of the ECO on that extraction, its final report, the SLVT swaps on paths under the setup margin
# (flow/eco_setup.tcl), the final report and GDS of the result, and the functional setup and hold check
# on the final extraction. The second round mends the nets that the first one routed
# again: on route-4's database a first round of 1,430 cells routed 4,898 nets again, and one 60-load
# net whose loads had been under 256 ps reached 346.3 ps of slew at FF (runs/eco-1.rst).
ECO_HOLD_MARGIN ?= 10
ECO_SLEW_MARGIN ?= 10
ECO_PORT_SETUP_ROOM ?= 200
# functional setup that the final database keeps after the SLVT swaps of flow/eco_setup.tcl
ECO_SETUP_MARGIN ?= 5
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_PORT_SETUP_ROOM=$(ECO_PORT_SETUP_ROOM)
# one ECO round: a session that meets DRT-1231 names the cell in STEM_no_access.txt and writes nothing,
# and the round starts again from the same database, at most three sessions; any other stop fails
define eco_round
	rm -f $(FLOW_REPORTS)/$(1)_no_access.txt
	for attempt in 1 2 3; do \
		stem=$(1)$$(test $$attempt = 1 || echo _try$$attempt); \
		if $(ECO_RUN) RUN_LOG_NAME_STEM=$$stem ECO_ACCESS_FILE=$(abspath $(FLOW_REPORTS))/$(1)_no_access.txt; then \
			break; fi; \
		named=$$(cat $(FLOW_REPORTS)/$(1)_no_access.txt 2>/dev/null | wc -l); \
		if test "$$named" != $$attempt; then echo "ECO: $$stem stopped"; exit 1; fi; \
		if test $$attempt = 3; then \
			echo "$(1): detailed routing met DRT-1231 in three sessions; the database from before this round is kept" \
				| tee -a $(FLOW_REPORTS)/eco_kept.txt; fi; \
	done
endef
.PHONY: final_steps
final_steps:
	rm -f $(FLOW_REPORTS)/eco_kept.txt
	$(ORFS) do-finish
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_room.tcl RUN_LOG_NAME_STEM=6_0_eco_room
	$(call eco_round,6_0_eco)
	$(ORFS) do-6_report
	$(call eco_round,6_0_eco_2)
	$(ORFS) do-6_report
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_setup.tcl RUN_LOG_NAME_STEM=6_3_eco_setup ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	$(ORFS) do-6_report do-gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/setup_check.tcl RUN_LOG_NAME_STEM=6_2_setup_check \
		SETUP_CHECK_ODB=6_final.odb SETUP_CHECK_SPEF=6_final.spef SETUP_CHECK_RECORD=eco_functional_slack.txt

# timing of a stage's database in each sign-off mode, from its own SDC
TIMING_STAGE ?= 3_place
TIMING_MODES = ddr6400 ddr4800 shift

.PHONY: timing
timing:
	for mode in $(TIMING_MODES); do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$$mode \
			TIMING_MODE=$$mode TIMING_ODB=$(abspath $(FLOW_RESULTS))/$(TIMING_STAGE).odb \
			TIMING_REPORT=$(abspath $(FLOW_REPORTS))/timing_$(TIMING_STAGE)_$$mode.txt || exit 1; \
	done

# layout picture of a stage's database
PICTURE_STAGE ?= 3_place
PICTURE ?= runs/place.png

.PHONY: picture
picture:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_$(PICTURE_STAGE) \
		PICTURE_ODB=$(abspath $(FLOW_RESULTS))/$(PICTURE_STAGE).odb PICTURE=$(abspath $(PICTURE))
	convert $(PICTURE) -colors 16 $(PICTURE)

# static drop estimate on the placed database, typical corner
.PHONY: ir
ir:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir.tcl RUN_LOG_NAME_STEM=ir \
		IR_ODB=$(abspath $(FLOW_RESULTS))/3_place.odb IR_REPORT=$(abspath $(FLOW_REPORTS))/ir.txt

# global route of the placed database, for the track use by layer over the landing band
.PHONY: congestion
congestion:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=congestion \
		CONGESTION_ODB=$(abspath $(FLOW_RESULTS))/3_place.odb CONGESTION_REPORT=$(abspath $(FLOW_REPORTS))/congestion.txt

# floorplan and scan targets on the placed database; cells are held to the keep-outs once legal
CHECK_STAGE ?= 3_place
CHECK_LEGAL = $(if $(filter 3_1% 3_2% 3_3%,$(CHECK_STAGE)),0,1)

.PHONY: check_floorplan
check_floorplan:
	PLACED_ODB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb FLOW_CONFIG=flow/config.mk \
		CHECK_LEGAL=$(CHECK_LEGAL) openroad -exit -no_init scripts/check_floorplan.tcl

# the check must fail on a database with a pin on the wrong edge
.PHONY: check_floorplan_bad_input
check_floorplan_bad_input:
	PLACED_ODB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb BAD_ODB=$(FLOW_WORK)/wrong_pin_side.odb \
		openroad -exit -no_init tests/cases/check_floorplan_wrong_pin_side.tcl
	if PLACED_ODB=$(FLOW_WORK)/wrong_pin_side.odb SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_init scripts/check_floorplan.tcl; then \
		echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
