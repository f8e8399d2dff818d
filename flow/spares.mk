# ------------------------------------------------------------------------------
# spares.mk
# Reports and map of the spare cells
# ------------------------------------------------------------------------------

SPARES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: spare-report spare-report-fault spare-placed spare-placed-fault spare-map

SPARE_DIR  := $(SPARES_ROOT)/build/flow/spares
SPARE_LEFS := $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_POWER ?=
SPARE_DEF   ?= $(FINAL_DEF)

spare-report: $(SPARE_DEF)
	mkdir -p $(SPARE_DIR)
	python3 $(SPARES_ROOT)/scripts/spare_report.py $(SPARE_DEF) $(SPARE_LEFS) $(SPARE_POWER) \
	    > $(SPARE_DIR)/spare_report.txt; status=$$?; cat $(SPARE_DIR)/spare_report.txt; test $$status -eq 0

# The report must fail on a layout without spares, on one that lost a group,
# and on a missing DEF.
spare-report-fault: $(SPARE_DEF)
	mkdir -p $(SPARE_DIR)/fault
	grep -v ' spare_g' $(SPARE_DEF) > $(SPARE_DIR)/fault/none.def
	python3 $(SPARES_ROOT)/scripts/spare_report.py $(SPARE_DIR)/fault/none.def $(SPARE_LEFS) \
	    > $(SPARE_DIR)/fault/none.txt; test $$? -eq 1
	grep -q "^FAIL  no spare cells" $(SPARE_DIR)/fault/none.txt
	grep -v ' spare_g07_' $(SPARE_DEF) > $(SPARE_DIR)/fault/lost.def
	python3 $(SPARES_ROOT)/scripts/spare_report.py $(SPARE_DIR)/fault/lost.def $(SPARE_LEFS) \
	    > $(SPARE_DIR)/fault/lost.txt; test $$? -eq 1
	grep -q "^FAIL  46 spare groups, expected 47" $(SPARE_DIR)/fault/lost.txt
	python3 $(SPARES_ROOT)/scripts/spare_report.py $(SPARE_DIR)/fault/no_such.def $(SPARE_LEFS); test $$? -eq 2
	@echo "spare-report-fault: the report failed on every bad input, as it must"

# The same on the placed layout, for continuous integration
spare-placed:
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(PLACED_DEF)

spare-placed-fault:
	$(MAKE) --no-print-directory spare-report-fault SPARE_DEF=$(PLACED_DEF)

# Map of the groups on the final layout
SPARE_MAP_PNG ?= $(SPARE_DIR)/spare_map.png

spare-map: $(FINAL_DEF)
	mkdir -p $(SPARE_DIR)
	python3 $(SPARES_ROOT)/scripts/spare_map.py $(FINAL_DEF) --png $(SPARE_MAP_PNG)
