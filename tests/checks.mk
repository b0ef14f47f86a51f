# own checks of a stage's database, for what sign-off does not measure
OWN_CHECKS = check_clock_tree check_gray_skew check_area check_vt check_names
CHECK_THREADS ?= 4
CHECK_CORNERS = slow fast

# limits
CLOCK_SKEW_MAX ?= 80
CLOCK_INSERTION_MAX ?= 350
CHANNEL_INSERTION_MAX ?= 380
DFI_INSERTION_MATCH ?= 25
GRAY_SPREAD_MAX ?= 800
AREA_UTILIZATION_MAX ?= 70
SLVT_SHARE_MAX ?= 25

# these judge the finished layout unless CHECK_STAGE is given, and check_floorplan keeps its own default
$(OWN_CHECKS) $(addsuffix _bad_input,$(OWN_CHECKS)): CHECK_STAGE = 6_final

CHECK_ODB = $(FLOW_RESULTS)/$(CHECK_STAGE).odb
CHECK_SPEF = $(FLOW_RESULTS)/$(CHECK_STAGE).spef
CHECK_TREE_BUILT = $(if $(filter 1_% 2_% 3_%,$(CHECK_STAGE)),0,1)
CHECK_REPORT = $(FLOW_REPORTS)/$@.txt
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# one openroad session for each mode and corner, each writing its figures; a session that stops
# leaves them unfinished, and the check then fails
define check_sessions
	rm -rf $(CHECK_REPORT) $(CHECK_REPORT:.txt=)
	test -f $(CHECK_ODB) || { echo "FAIL no database $(CHECK_ODB)"; exit 1; }
	mkdir -p $(CHECK_REPORT:.txt=)
	for mode in $(2); do for corner in $(CHECK_CORNERS); do \
		$(ORFS) run NUM_CORES=$(CHECK_THREADS) RUN_SCRIPT=$(CURDIR)/scripts/$(1) \
			RUN_LOG_NAME_STEM=$(notdir $(CHECK_REPORT:.txt=))_$${mode}_$$corner \
			CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SPEF=$(abspath $(CHECK_SPEF)) CHECK_TREE_BUILT=$(CHECK_TREE_BUILT) \
			CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_FIGURES=$(abspath $(CHECK_REPORT:.txt=))/$${mode}_$$corner.txt \
			|| echo "session $$mode $$corner stopped"; \
	done; done
endef

.PHONY: $(OWN_CHECKS) $(addsuffix _bad_input,$(OWN_CHECKS))

check_clock_tree:
	$(call check_sessions,clock_tree_figures.tcl,$(TIMING_MODES))
	CHECK_FIGURES=$(CHECK_REPORT:.txt=) CHECK_MODES='$(TIMING_MODES)' CHECK_CORNERS='$(CHECK_CORNERS)' \
		CHECK_REPORT=$(CHECK_REPORT) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) \
		CHANNEL_INSERTION_MAX=$(CHANNEL_INSERTION_MAX) DFI_INSERTION_MATCH=$(DFI_INSERTION_MATCH) \
		openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_clock_tree.tcl

# the pointers cross only in the functional modes
check_gray_skew:
	$(call check_sessions,gray_skew_figures.tcl,$(filter-out shift,$(TIMING_MODES)))
	CHECK_FIGURES=$(CHECK_REPORT:.txt=) CHECK_MODES='$(filter-out shift,$(TIMING_MODES))' CHECK_CORNERS='$(CHECK_CORNERS)' \
		CHECK_REPORT=$(CHECK_REPORT) GRAY_SPREAD_MAX=$(GRAY_SPREAD_MAX) \
		openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_gray_skew.tcl

check_area:
	rm -f $(CHECK_REPORT) && mkdir -p $(dir $(CHECK_REPORT))
	CHECK_ODB=$(CHECK_ODB) FLOORPLAN_CONFIG=flow/floorplan.mk AREA_UTILIZATION_MAX=$(AREA_UTILIZATION_MAX) \
		CHECK_REPORT=$(CHECK_REPORT) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_area.tcl

check_vt:
	rm -f $(CHECK_REPORT) && mkdir -p $(dir $(CHECK_REPORT))
	CHECK_ODB=$(CHECK_ODB) SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) CHECK_REPORT=$(CHECK_REPORT) \
		openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_vt.tcl

check_names:
	rm -f $(CHECK_REPORT) && mkdir -p $(dir $(CHECK_REPORT))
	CHECK_ODB=$(CHECK_ODB) CHECK_REPORT=$(CHECK_REPORT) \
		openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_names.tcl

# each check must fail on a bad input, and its report must name the item that was spoiled
check_clock_tree_bad_input:
	$(ORFS) run NUM_CORES=$(CHECK_THREADS) RUN_SCRIPT=$(CURDIR)/tests/cases/check_clock_tree_delayed_clock.tcl \
		RUN_LOG_NAME_STEM=$@ CHECK_ODB=$(abspath $(CHECK_ODB)) BAD_ODB=$(abspath $(FLOW_WORK))/delayed_clock.odb
	if $(CHECK_MAKE) check_clock_tree CHECK_ODB=$(FLOW_WORK)/delayed_clock.odb CHECK_SPEF= CHECK_REPORT=$(CHECK_REPORT); then \
		echo "check_clock_tree passed a register clock delayed by four cells"; exit 1; fi
	grep -F -f $(FLOW_WORK)/delayed_clock.odb.pin $(CHECK_REPORT) | grep -q ": latest " || { \
		echo "check_clock_tree failed, but not at the delayed register"; exit 1; }

check_gray_skew_bad_input:
	$(ORFS) run NUM_CORES=$(CHECK_THREADS) RUN_SCRIPT=$(CURDIR)/tests/cases/check_gray_skew_delayed_bit.tcl \
		RUN_LOG_NAME_STEM=$@ CHECK_ODB=$(abspath $(CHECK_ODB)) BAD_ODB=$(abspath $(FLOW_WORK))/delayed_pointer.odb
	if $(CHECK_MAKE) check_gray_skew CHECK_ODB=$(FLOW_WORK)/delayed_pointer.odb CHECK_SPEF= CHECK_REPORT=$(CHECK_REPORT); then \
		echo "check_gray_skew passed a pointer bit delayed by sixteen cells"; exit 1; fi
	grep -F -f $(FLOW_WORK)/delayed_pointer.odb.pin $(CHECK_REPORT) | grep -q ": latest " || { \
		echo "check_gray_skew failed, but not at the delayed bit"; exit 1; }

# the first synthesis already fills 56% of the core, so a bound of 50% must fail
check_area_bad_input:
	if $(CHECK_MAKE) check_area AREA_UTILIZATION_MAX=50 CHECK_REPORT=$(CHECK_REPORT); then \
		echo "check_area passed a utilization bound of 50%"; exit 1; fi
	grep -q "^utilization.*FAIL" $(CHECK_REPORT) || { echo "check_area failed, but not on utilization"; exit 1; }
	CHECK_ODB=$(CHECK_ODB) BAD_ODB=$(FLOW_WORK)/wide_die.odb \
		openroad -exit -no_init -threads $(CHECK_THREADS) tests/cases/check_area_wide_die.tcl
	if $(CHECK_MAKE) check_area CHECK_ODB=$(FLOW_WORK)/wide_die.odb CHECK_REPORT=$(CHECK_REPORT); then \
		echo "check_area passed a die 1 um wider than the floorplan"; exit 1; fi
	grep -q "^die (um).*FAIL" $(CHECK_REPORT) || { echo "check_area failed, but not on the outline"; exit 1; }

check_vt_bad_input:
	CHECK_ODB=$(CHECK_ODB) BAD_ODB=$(FLOW_WORK)/slvt_swap.odb SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) \
		openroad -exit -no_init -threads $(CHECK_THREADS) tests/cases/check_vt_slvt_swap.tcl
	if $(CHECK_MAKE) check_vt CHECK_ODB=$(FLOW_WORK)/slvt_swap.odb CHECK_REPORT=$(CHECK_REPORT); then \
		echo "check_vt passed an SLVT share over its bound"; exit 1; fi
	grep -q "^SLVT share.*FAIL" $(CHECK_REPORT) || { echo "check_vt failed, but not on the SLVT share"; exit 1; }

check_names_bad_input:
	mkdir -p $(FLOW_WORK)
	CHECK_ODB=$(CHECK_ODB) BAD_ODB=$(FLOW_WORK)/name_clash.odb \
		openroad -exit -no_init -threads $(CHECK_THREADS) tests/cases/check_names_clash.tcl
	if $(CHECK_MAKE) check_names CHECK_ODB=$(FLOW_WORK)/name_clash.odb CHECK_REPORT=$(CHECK_REPORT); then \
		echo "check_names passed an instance named like a net"; exit 1; fi
	grep -q "^FAIL instance named like a net: $$(cat $(FLOW_WORK)/name_clash.odb.name)$$" $(CHECK_REPORT) || { \
		echo "check_names failed, but not on the renamed instance"; exit 1; }
