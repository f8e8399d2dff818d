# ------------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the receive port
# ------------------------------------------------------------------------------

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/fdxec_1250.toml

.DEFAULT_GOAL := help

include $(ROOT)/flow/flow.mk
include $(ROOT)/tools/equivalence.mk
include $(ROOT)/tools/checks.mk
include $(ROOT)/flow/spares.mk
include $(ROOT)/flow/previous.mk
include $(ROOT)/flow/supply.mk
include $(ROOT)/flow/sync.mk
include $(ROOT)/flow/drop.mk
include $(ROOT)/flow/measure.mk
include $(ROOT)/flow/strip.mk
include $(ROOT)/eco/proof/proof.mk
include $(ROOT)/tools/abandon.mk

.PHONY: help cases cases-check model-test bench-signoff signoff-function ci signoff checks-final layouts

help:
	@echo "make cases          write the test vectors from the reference model"
	@echo "make model-test     unit tests of the reference model"
	@echo "make bench-signoff  sign-off's lock, design and bench checks"
	@echo "make bench-random   the testbench from random register values; bench-random-fault its failing case"
	@echo "make place          synthesis, floorplan and placement, with checks"
	@echo "make ci             everything that continuous integration runs"
	@echo "make signoff        every level to GDS, then the whole sign-off"
	@echo "make views          hand-off views of the final layout; views-update copies the committed ones"
	@echo "make views-readback hand-off SDC, netlist and SPEF timed in sta against sign-off"

# ------------------------------------------------------------------------------
# Model and vectors
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) tests/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# The committed vectors must be what the generator writes now
cases-check:
	rm -rf build/cases
	$(PYTHON) tests/gen_cases.py --out build/cases > /dev/null
	for case in tests/cases/*/; do \
	    name=$$(basename $$case); \
	    diff -rq $$case build/cases/$$name || exit 1; \
	done
	@echo "cases-check: the committed vectors match the generator"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Each step's log is in build/ci/; the last line counts passes and failures
CI_STEPS = model-test cases-check signoff-function place check-floorplan \
           check-floorplan-fault eq-place early check-reset-x check-slvt \
           check-scan check-layers-placed check-gating check-reset-x-fault check-scan-fault \
           check-slvt-fault check-layers-fault check-gating-fault clock-report-fault \
           spare-placed spare-placed-fault prove-apb-rule prove-apb-rule-fault \
           check-abandon-rtl check-abandon-fault bench-random bench-random-fault

ci:
	scripts/ci.sh $(CI_STEPS)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

bench-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Lock, design, bench, coverage and mutants: the function group that needs no layout
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 6

# Every stage to GDS and the ECO, the views, the whole sign-off of each
# grade, then the read-back of the views against the 1.25 GHz one and the
# project's own checks on the final layout; each step is counted
SIGNOFF_STEPS = layouts views image signoff-run signoff-1125-run views-readback views-readback-fault \
                pin-order-fault checks-final clock-report keepoff-report keepoff-report-fault \
                supply-pins supply-pins-fault sync-report sync-report-fault strip-report strip-report-fault \
                measure measure-fault drop-spots drop-spots-fault

# The new layout and release 1.3's, side by side at six threads each. Two
# separate make calls, since the stock flow's rules break under make -j.
layouts:
	mkdir -p $(ROOT)/build
	$(MAKE) --no-print-directory previous-layout > $(ROOT)/build/previous_layout.log 2>&1 & previous=$$!; \
	    $(MAKE) --no-print-directory eco; status=$$?; \
	    wait $$previous || { tail -30 $(ROOT)/build/previous_layout.log; status=1; }; exit $$status

signoff:
	STEPS_LABEL=signoff-steps scripts/ci.sh $(SIGNOFF_STEPS)

checks-final:
	$(MAKE) --no-print-directory check-scan SCAN_DEF=$(FINAL_DEF)
	$(MAKE) --no-print-directory check-layers LAYERS_DEF=$(FINAL_DEF)
	$(MAKE) --no-print-directory check-slvt SLVT_NETLIST=$(VIEWS_DIR)/fdxec.v
	$(MAKE) --no-print-directory check-idle-power POWER_NETLIST=$(VIEWS_DIR)/fdxec.v \
	    POWER_SPEF=$(VIEWS_DIR)/fdxec.spef POWER_GRADE=1250
	$(MAKE) --no-print-directory check-idle-power POWER_NETLIST=$(VIEWS_DIR)/fdxec.v \
	    POWER_SPEF=$(VIEWS_DIR)/fdxec.spef POWER_GRADE=1125
	$(MAKE) --no-print-directory check-reset-x RESET_X_NETLIST=$(VIEWS_DIR)/fdxec.v
	$(MAKE) --no-print-directory check-abandon-netlist NETLIST=$(VIEWS_DIR)/fdxec.v

