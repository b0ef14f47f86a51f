# tests, models and sign-off runs beside the flow
SIGNOFF_CONFIG = signoff/rra.toml
SIGNOFF_CORES ?= 4

.PHONY: ref model xcheck scan rate_switch rate_switch_netlist bench mutants

ref:
	python3 -m pytest -q -p no:cacheprovider tests/test_ref.py

model:
	model/run.sh

xcheck:
	tests/xcheck/run.sh

scan: final
	tests/scan/run.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_REPORTS)/scan_chains.txt

rate_switch:
	tests/rate_switch/run.sh

# the same 200 switches on a routed netlist with the cells' functions from Liberty
RATE_SWITCH_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
RATE_SWITCH_RUN ?= $(shell git describe --always --dirty)
rate_switch_netlist:
	tests/rate_switch/run_netlist.sh $(RATE_SWITCH_DATABASE) $(RATE_SWITCH_RUN)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff-mutants

# the test command of CI: reference model, sign-off of the sources and the bench, the flow through
# placement, early sign-off of the placed database and the floorplan check
CI_CORES ?= 8

.PHONY: ci
ci:
	python3 -m pytest -q -p no:cacheprovider tests/test_ref.py
	tests/xcheck/run.sh
	$(MAKE) scan_function scan_function_bad_input
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out build/signoff-ci
	$(MAKE) place NUM_CORES=$(CI_CORES)
	$(MAKE) check_floorplan
	$(MAKE) check_floorplan_bad_input
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(CI_CORES)

# sign-off of the finished block: the flow to GDS, the whole signoff run with its figures recorded in
# runs/signoff.csv, and the own checks of what signoff does not measure, each with its bad input; every
# step runs, and the target fails at the end if any of them failed
SIGNOFF_RUN_CORES ?= 8
SIGNOFF_OWN = check_floorplan check_floorplan_bad_input \
	check_clock_tree check_clock_tree_bad_input check_gray_skew check_gray_skew_bad_input \
	check_area check_area_bad_input check_vt check_vt_bad_input check_names check_names_bad_input scan scan_function scan_function_bad_input \
	xcheck rate_switch rate_switch_netlist views views_check_bad_input

.PHONY: signoff
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_CORES) --record --out build/signoff-full \
		> build/signoff-full.log 2>&1 || status=1; \
	tail -n 60 build/signoff-full.log; \
	for check in $(SIGNOFF_OWN); do \
		$(MAKE) --no-print-directory $$check CHECK_STAGE=6_final > build/$$check.log 2>&1 \
			&& echo "PASS $$check" || { echo "FAIL $$check, see build/$$check.log"; status=1; }; \
	done; \
	exit $$status

# proof behind the shift-mode exception on the scan flops' D pins, and the proof failing on a cell
# whose next state depends on D while SE is 1
.PHONY: scan_function scan_function_bad_input
scan_function:
	python3 tests/scan/check_scan_function.py

scan_function_bad_input:
	mkdir -p build
	sed 's/next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"/next_state : "(!D * !SE) + (!D) + (SE * !SI)"/' \
		$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib > build/scan_function_bad.lib
	if python3 tests/scan/check_scan_function.py build/scan_function_bad.lib; then \
		echo "check_scan_function passed a scan flop that observes D while SE is 1"; exit 1; fi
