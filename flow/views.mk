# hand-off views of a stage's database: one openroad session for each corner, mode and view
VIEWS_STAGE ?= 6_final
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_MODES = ddr6400 ddr4800 shift
VIEWS_CORNERS = slow fast

VIEWS_ODB = $(FLOW_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_RUN = $(ORFS) run WORK_HOME=$(abspath $(VIEWS_WORK)) NUM_CORES=$(VIEWS_THREADS) \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR))
VIEWS_CONFIG = flow/config.mk

VIEWS_SPEF = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/rra_%.spef)
VIEWS_SDC = $(VIEWS_MODES:%=$(VIEWS_DIR)/rra_%.sdc)
VIEWS_LIB = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_DIR)/rra_$(mode)_%.lib))
VIEWS_LAYOUT = $(VIEWS_DIR)/rra.lef $(VIEWS_DIR)/rra.v $(VIEWS_DIR)/rra_power.v
VIEWS_GDS = $(if $(filter 6_final,$(VIEWS_STAGE)),$(VIEWS_DIR)/rra.gds)

.PHONY: views views_check views_check_bad_input
views: $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIB) $(VIEWS_LAYOUT) $(VIEWS_GDS)
	$(if $(VIEWS_GDS),,@echo "views: $(VIEWS_STAGE) is not the final stage, so no GDS is written")
	$(call VIEWS_CHECK,$(VIEWS_DIR))

$(VIEWS_SPEF): $(VIEWS_DIR)/rra_%.spef: $(VIEWS_ODB) flow/views_parasitics.tcl $(VIEWS_CONFIG)
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_parasitics.tcl RUN_LOG_NAME_STEM=parasitics_$* \
		VIEWS_CORNER=$* VIEWS_SPEF=$(abspath $@)

# the sdc of each mode as read, and the copy without driving cells for the timing models
$(VIEWS_SDC): $(VIEWS_DIR)/rra_%.sdc: $(VIEWS_DIR)/rra_slow.spef flow/views_sdc.tcl $(VIEWS_CONFIG) \
		constraints/rra_%.sdc $(wildcard constraints/*.tcl)
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* \
		VIEWS_MODE=$* VIEWS_SPEF=$(abspath $<) VIEWS_SDC=$(abspath $@) \
		VIEWS_MODEL_SDC=$(abspath $(VIEWS_WORK))/rra_$*_model.sdc

# rra_MODE_CORNER.lib, from the mode's copy without driving cells and the corner's spef
$(VIEWS_LIB): $(VIEWS_DIR)/rra_%.lib: $(VIEWS_SDC) $(VIEWS_SPEF) flow/views_model.tcl $(VIEWS_CONFIG)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_model.tcl RUN_LOG_NAME_STEM=model_$* \
		VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(lastword $(subst _, ,$*)) \
		VIEWS_MODEL_SDC=$(abspath $(VIEWS_WORK))/rra_$(firstword $(subst _, ,$*))_model.sdc \
		VIEWS_SPEF=$(abspath $(VIEWS_DIR))/rra_$(lastword $(subst _, ,$*)).spef VIEWS_LIB=$(abspath $@)

$(VIEWS_LAYOUT) &: $(VIEWS_ODB) flow/views_layout.tcl $(VIEWS_CONFIG)
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_layout.tcl RUN_LOG_NAME_STEM=layout

$(VIEWS_DIR)/rra.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

VIEWS_CHECK = python3 scripts/check_views.py $(1) --modes $(VIEWS_MODES) $(if $(VIEWS_GDS),--gds)

views_check:
	$(call VIEWS_CHECK,$(VIEWS_DIR))

# the check must fail on a fast model written with both corners loaded
VIEWS_BAD = $(VIEWS_DIR)-two-corners

views_check_bad_input:
	rm -rf $(VIEWS_BAD)
	cp -rs $(abspath $(VIEWS_DIR)) $(VIEWS_BAD)
	rm $(VIEWS_BAD)/rra_ddr6400_fast.lib
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/tests/cases/views_two_corners.tcl RUN_LOG_NAME_STEM=two_corners \
		VIEWS_MODE=ddr6400 VIEWS_MODEL_SDC=$(abspath $(VIEWS_WORK))/rra_ddr6400_model.sdc \
		VIEWS_LIB=$(abspath $(VIEWS_BAD))/rra_ddr6400_fast.lib
	if $(call VIEWS_CHECK,$(VIEWS_BAD)); then \
		echo "views_check passed a fast model written with both corners loaded"; exit 1; fi
