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
	    $(CHANGE_ROOT)/constraints/fdxec_func.sdc $(CHANGE_ROOT)/eco/fdxec_apb.patch

$(CHANGE_SRC)/done: $(CHANGE_STAMP)
	rm -rf $(CHANGE_SRC)
	mkdir -p $(CHANGE_SRC)/rtl $(CHANGE_SRC)/constraints
	cp $(CHANGE_ROOT)/rtl/*.sv $(CHANGE_SRC)/rtl/
	cp $(CHANGE_ROOT)/constraints/fdxec_func.sdc $(CHANGE_SRC)/constraints/
	patch -s -p1 -d $(CHANGE_SRC) < $(CHANGE_ROOT)/eco/fdxec_apb.patch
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
