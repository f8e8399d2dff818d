# ------------------------------------------------------------------------------
# flow.mk
# Make rules from RTL to the placed block
# ------------------------------------------------------------------------------

# make -f flow/flow.mk place         synthesis, floorplan and placement, with checks
# make -f flow/flow.mk check-floorplan
# make -f flow/flow.mk check-floorplan-fault   the same check, seen to fail on bad inputs
# make -f flow/flow.mk early         early sign-off of the placed layout
# make -f flow/flow.mk image         picture of the placed layout

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_ROOT)/tools/tools.mk

FLOW_BUILD   := $(FLOW_ROOT)/build/flow
FLOW_WORK    := $(FLOW_BUILD)/orfs
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fdxec/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/fdxec/base
FLOW_CORES   ?= 6

PLACED_DEF   := $(FLOW_BUILD)/fdxec_placed.def
PLACED_IMAGE := $(FLOW_BUILD)/fdxec_placed.png

# Stages from the floorplan on; the netlist and SDC are copied in by hand so
# that the stock synthesis step is never run.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
    FDXEC_NETLIST=$(SYNTH_NETLIST) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts check-place check-floorplan check-floorplan-fault early image clean-flow

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(FLOW_BUILD)/cells.txt

$(FLOW_BUILD)/cells.txt: $(SYNTH_NETLIST) $(FLOW_ROOT)/flow/count_cells.py
	python3 $(FLOW_ROOT)/flow/count_cells.py $(SYNTH_NETLIST) > $@
	cat $@

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_ROOT)/constraints/fdxec_func.sdc
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
                             $(wildcard $(FLOW_ROOT)/flow/*.tcl) $(FLOW_ROOT)/flow/config.mk
	$(ORFS) place

place: $(FLOW_BUILD)/cells.txt check-place

# Clock tree on the placed block, a trial of the next stage
cts: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) cts

# Placed DEF and timing, failing on unconstrained ends, unmatched constraints,
# illegal macros and open supplies
check-place: $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_BUILD) && FDXEC_DB=$(FLOW_RESULTS)/3_place.odb FDXEC_SDC=$(FLOW_ROOT)/constraints/fdxec_func.sdc \
	    FDXEC_DEF=$(PLACED_DEF) FDXEC_REPORTS=$(FLOW_BUILD) FDXEC_FLOW=$(FLOW_ROOT)/flow \
	    FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -exit $(FLOW_ROOT)/flow/place_checks.tcl \
	    2>&1 | tee $(FLOW_BUILD)/place_checks.log
	python3 $(FLOW_ROOT)/flow/paths_summary.py $(FLOW_BUILD)/timing_placed.txt 40 > $(FLOW_BUILD)/paths_placed.txt
	grep -q "^Place checks: pass" $(FLOW_BUILD)/place_checks.log

check-floorplan: $(PLACED_DEF)
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) \
	    --netlist $(SYNTH_NETLIST) --config $(FLOW_ROOT)/flow/config.mk

# The check must fail on a copy of the placed DEF with the EQ bank 0 SRAM
# turned half round, and on a missing DEF.
check-floorplan-fault: $(PLACED_DEF)
	sed -E '/g_field\\\[2\\\]\.u_field\.g_bank\\\[0\\\]\.u_sram\.u_macro /s/\) FN ;/) S ;/' \
	    $(PLACED_DEF) > $(FLOW_BUILD)/fdxec_turned.def
	! cmp -s $(PLACED_DEF) $(FLOW_BUILD)/fdxec_turned.def
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FLOW_BUILD)/fdxec_turned.def \
	    --netlist $(SYNTH_NETLIST) --config $(FLOW_ROOT)/flow/config.mk > $(FLOW_BUILD)/check_turned.log; \
	    test $$? -eq 1
	grep "^FAIL  SRAM eq bank 0 orientation S" $(FLOW_BUILD)/check_turned.log
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FLOW_BUILD)/no_such.def \
	    --netlist $(SYNTH_NETLIST) --config $(FLOW_ROOT)/flow/config.mk; test $$? -eq 2

$(PLACED_DEF):
	@echo "$(PLACED_DEF) is missing: run make -f flow/flow.mk place"; exit 1

# ------------------------------------------------------------------------------
# Sign-off, early, and a picture
# ------------------------------------------------------------------------------

early: $(PLACED_DEF)
	cd $(FLOW_ROOT) && signoff run signoff/fdxec.toml --early $(PLACED_DEF)

image: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen FDXEC_DEF=$(PLACED_DEF) FDXEC_IMAGE=$(PLACED_IMAGE) \
	    $(VIEW_EXE) -exit $(FLOW_ROOT)/flow/image.tcl

clean-flow:
	rm -rf $(FLOW_WORK) $(PLACED_DEF) $(PLACED_IMAGE)
