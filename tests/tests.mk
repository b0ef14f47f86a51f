# tests, models and sign-off runs beside the flow
SIGNOFF_CONFIG = signoff/rra.toml
SIGNOFF_CORES ?= 4

.PHONY: ref model xcheck scan rate_switch bench mutants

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(CI_CORES) --out build/signoff-ci
	$(MAKE) place NUM_CORES=$(CI_CORES)
	$(MAKE) check_floorplan
	$(MAKE) check_floorplan_bad_input
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(CI_CORES)
