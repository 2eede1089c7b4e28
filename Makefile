# Vitrel-DEM build
SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/vitrel_dem.toml
PYTHON ?= python3

include flow/flow.mk
-include flow/backend.mk
-include flow/reports.mk
-include eco/eco.mk
-include eco/release-1.3/tapeout.mk
-include eco/release-1.3.2/antenna.mk
-include eco/release-1.3.1/release.mk
-include eco/release-1.4/release.mk
-include flow/crosstalk.mk
-include eco/crosstalk/trial.mk

.PHONY: all ci check-function check-function-eco check-early check-scan model-selftest model-margins reset-x unit-tests

all: r14-handoff

# Check release 1.1's RTL and bench with the sign-off tool
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/signoff/function

# Check the patched RTL and bench of release 1.2, with coverage and mutants
check-function-eco: eco-source
	signoff run signoff/vitrel_dem-eco.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function-eco

# Hold the placed design's constraints and taps to the limits
SIGNOFF_EARLY_OUT ?= build/signoff/early
check-early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j 8 --out $(SIGNOFF_EARLY_OUT)

# Shift a pattern through every chain of the placed netlist
check-scan: $(PLACED_ODB)
	$(PYTHON) scripts/scan_shift_check.py $(FLOW_OUT)/place/vitrel_dem.v $(FLOW_OUT)/place/scan_chains.txt --work $(FLOW_OUT)/scan_check

# Run the reference model's own check
model-selftest:
	$(PYTHON) model/vitrel_model.py --selftest

# Run the bit-level models of the superframe identification margin and the lock frame's header estimate, and
# the model of the carrier loop's pull-in in noise
model-margins:
	cd model && $(PYTHON) identification_margin.py && $(PYTHON) header_estimate.py && $(PYTHON) pull_in.py

# Check that no control output is unknown after reset
reset-x:
	bash tests/reset_x/run.sh

# Run the unit testbenches
unit-tests:
	bash tests/units/run.sh

# Check release 1.4's RTL and bench with the sign-off tool while the flow places the new layout, then run the early
# checks on that placement in one make of the flow's own, so that no two makes write one stage's stamp
ci:
	$(MAKE) model-selftest reset-x-r14 unit-tests-r14 rerouted-nets-fault antenna-gds-fault
	$(MAKE) -j 2 --output-sync=target check-function-r14-ci r14-place
	$(MAKE) --no-print-directory r14-early-checks
