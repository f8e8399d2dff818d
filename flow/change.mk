# ------------------------------------------------------------------------------
# change.mk
# Metal-only change on the routed base
# ------------------------------------------------------------------------------

CHANGE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHANGE_BUILD := $(CHANGE_ROOT)/build/eco
CHANGE_SRC   := $(CHANGE_BUILD)/src
CHANGE_STAMP := $(CHANGE_BUILD)/stamps/rtl.stamp

.PHONY: change-rtl

# ------------------------------------------------------------------------------
# Changed RTL
# ------------------------------------------------------------------------------

# The base's RTL stays as released; the change is a patch on a copy.
change-rtl: $(CHANGE_SRC)/done

$(CHANGE_STAMP): FORCE
	@mkdir -p $(dir $@)
	@python3 $(CHANGE_ROOT)/scripts/stamp.py $@ $(wildcard $(CHANGE_ROOT)/rtl/*.sv) \
	    $(CHANGE_ROOT)/constraints/fdxec_func.sdc $(CHANGE_ROOT)/eco/fdxec_apb.patch $(CHANGE_ROOT)/design.json

# The changed design's description is the base's with its sources in the
# copy, so that sign-off's design and bench checks read the changed RTL.
$(CHANGE_SRC)/done: $(CHANGE_STAMP)
	rm -rf $(CHANGE_SRC)
	mkdir -p $(CHANGE_SRC)/rtl $(CHANGE_SRC)/constraints
	cp $(CHANGE_ROOT)/rtl/*.sv $(CHANGE_SRC)/rtl/
	cp $(CHANGE_ROOT)/constraints/fdxec_func.sdc $(CHANGE_SRC)/constraints/
	patch -s -p1 -d $(CHANGE_SRC) < $(CHANGE_ROOT)/eco/fdxec_apb.patch
	cd $(CHANGE_ROOT) && python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["files"] = [sys.argv[2] + f[len("rtl/"):] for f in d["files"]]; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $(CHANGE_BUILD)/design.json build/eco/src/rtl/
	grep -q '"build/eco/src/rtl/fdxec_apb.sv"' $(CHANGE_BUILD)/design.json
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the changed RTL
# ------------------------------------------------------------------------------

.PHONY: change-synth

change-synth: $(CHANGE_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Metal-only change on the base's routed database
# ------------------------------------------------------------------------------

.PHONY: change

change: $(RELEASE_GDS)

$(CHANGE_BUILD)/stamps/layout.stamp: FORCE
	@mkdir -p $(dir $@)
	@python3 $(CHANGE_ROOT)/scripts/stamp.py $@ $(CHANGE_ROOT)/flow/eco_change.tcl $(CHANGE_ROOT)/flow/stream.py

$(RELEASE_ODB): $(FINAL_GDS) $(CHANGE_BUILD)/stamps/layout.stamp
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	cd $(RELEASE_DIR) && FDXEC_IN=$(FINAL_ODB) FDXEC_OUT=$(RELEASE_DIR) FDXEC_DEF=$(RELEASE_DEF) \
	    $(call TIMED,change) $(PNR_RUN) $(CHANGE_ROOT)/flow/eco_change.tcl > $(RELEASE_DIR)/change.log 2>&1 \
	    || (tail -30 $(RELEASE_DIR)/change.log; exit 1)
	grep "^Change:" $(RELEASE_DIR)/change.log

$(RELEASE_GDS): $(RELEASE_ODB)
	python3 $(CHANGE_ROOT)/flow/stream.py --def $(RELEASE_DEF) --gds $@ --work $(RELEASE_DIR) \
	    --flow-results $(FLOW_RESULTS) --flow-objects $(FLOW_WORK)/objects/asap7/fdxec/base

# ------------------------------------------------------------------------------
# Spare cells of the base
# ------------------------------------------------------------------------------

.PHONY: spare-report spare-report-fault spare-placed spare-placed-fault spare-map

SPARE_DIR  := $(CHANGE_ROOT)/build/flow/spares
SPARE_LEFS := $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_POWER ?=
SPARE_DEF   ?= $(FINAL_DEF)

spare-report: $(SPARE_DEF)
	mkdir -p $(SPARE_DIR)
	python3 $(CHANGE_ROOT)/scripts/spare_report.py $(SPARE_DEF) $(SPARE_LEFS) $(SPARE_POWER) \
	    > $(SPARE_DIR)/spare_report.txt; status=$$?; cat $(SPARE_DIR)/spare_report.txt; test $$status -eq 0

# The report must fail on a layout without spares, on one that lost a group,
# and on a missing DEF.
spare-report-fault: $(SPARE_DEF)
	mkdir -p $(SPARE_DIR)/fault
	grep -v ' spare_g' $(SPARE_DEF) > $(SPARE_DIR)/fault/none.def
	python3 $(CHANGE_ROOT)/scripts/spare_report.py $(SPARE_DIR)/fault/none.def $(SPARE_LEFS) \
	    > $(SPARE_DIR)/fault/none.txt; test $$? -eq 1
	grep -q "^FAIL  no spare cells" $(SPARE_DIR)/fault/none.txt
	grep -v ' spare_g07_' $(SPARE_DEF) > $(SPARE_DIR)/fault/lost.def
	python3 $(CHANGE_ROOT)/scripts/spare_report.py $(SPARE_DIR)/fault/lost.def $(SPARE_LEFS) \
	    > $(SPARE_DIR)/fault/lost.txt; test $$? -eq 1
	grep -q "^FAIL  46 spare groups, expected 47" $(SPARE_DIR)/fault/lost.txt
	python3 $(CHANGE_ROOT)/scripts/spare_report.py $(SPARE_DIR)/fault/no_such.def $(SPARE_LEFS); test $$? -eq 2
	@echo "spare-report-fault: the report failed on every bad input, as it must"

# The same on the placed layout, for continuous integration
spare-placed:
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(PLACED_DEF)

spare-placed-fault:
	$(MAKE) --no-print-directory spare-report-fault SPARE_DEF=$(PLACED_DEF)

# Map of the groups on the base's layout
SPARE_MAP_PNG ?= $(SPARE_DIR)/spare_map.png

spare-map: $(FINAL_DEF)
	mkdir -p $(SPARE_DIR)
	python3 $(CHANGE_ROOT)/scripts/spare_map.py $(FINAL_DEF) --png $(SPARE_MAP_PNG)
