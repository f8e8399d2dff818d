# ------------------------------------------------------------------------------
# measure.mk
# Hand-off figures measured on a finished build
# ------------------------------------------------------------------------------

# make measure-crpr        port slacks of the hand-off SDC against the block's, both grades
# make measure-shift       unconstrained ends of shift mode with scan_en held at 1
# make measure-extraction  router's own extraction against sign-off's
# make measure-fault       each measurement seen to fail on a bad input
#
# MEASURE_FLOW names the flow folder of the build to measure (build/flow by
# default). The figures go to MEASURE_OUT (build/measure), so the measured
# build is only read.

MEASURE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef TOOLS_ROOT
include $(MEASURE_ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow

# ------------------------------------------------------------------------------
# Inputs and settings
# ------------------------------------------------------------------------------

MEASURE_FLOW         ?= $(MEASURE_ROOT)/build/flow
MEASURE_VIEWS        ?= $(MEASURE_FLOW)/views
MEASURE_ODB          ?= $(MEASURE_FLOW)/eco/fdxec_final.odb
MEASURE_SIGNOFF_SPEF ?= $(MEASURE_VIEWS)/fdxec.spef
MEASURE_BLOCK_SDC    ?= $(MEASURE_ROOT)/constraints/fdxec_func.sdc
MEASURE_OUT          ?= $(MEASURE_ROOT)/build/measure
MEASURE_GRADES       ?= 1250 1125
MEASURE_CLOCKS       := core_clk apb_pclk
MEASURE_NETS         ?= 10
# Threads of each session; with make -j, keep jobs times threads at four.
MEASURE_THREADS      ?= 4

# The port slacks are timed with the read-back's register library copies,
# as sign-off times them, so views-readback must have run on the build.
MEASURE_SEQ_DIR      ?= $(MEASURE_VIEWS)/readback/lib

MEASURE_STA = env FLOW_HOME=$(FLOW_HOME) $(STA_EXE) -no_splash -threads $(MEASURE_THREADS) -exit
MEASURE_PNR = env FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -threads $(MEASURE_THREADS) -exit

# $(1) file, $(2) what it is
define measure_need
test -r $(1) || { echo "measure: $(2) $(1) is missing"; exit 2; }
endef

.PHONY: measure measure-crpr measure-shift measure-extraction measure-fault measure-tools FORCE

measure: measure-crpr measure-shift measure-extraction

measure-tools:
	@test -x "$(STA_EXE)" || { echo "measure: sta is not on PATH (STA_EXE)"; exit 2; }
	@test -x "$(PNR_EXE)" || { echo "measure: the router is not on PATH (PNR_EXE)"; exit 2; }

# ------------------------------------------------------------------------------
# Reconvergence credit of the hand-off SDC
# ------------------------------------------------------------------------------

# One session for each grade, SDC and corner, named GRADE_SDC_CORNER: the
# hand-off SDC of the grade, or the block's own read at the grade's period.
CRPR_DIR   := $(MEASURE_OUT)/crpr
CRPR_FIGS  := $(foreach grade,$(MEASURE_GRADES),$(foreach sdc,block handoff,$(foreach corner,slow fast,\
              $(CRPR_DIR)/$(grade)_$(sdc)_$(corner).fig)))

$(CRPR_DIR)/%.fig: FORCE | measure-tools
	@mkdir -p $(CRPR_DIR)
	@rm -f $@
	$(call measure_need,$(MEASURE_SEQ_DIR)/done,register library copies of the read-back)
	grade=$(word 1,$(subst _, ,$*)); sdc=$(word 2,$(subst _, ,$*)); corner=$(word 3,$(subst _, ,$*)); \
	    file=$$([ $$sdc = block ] && echo $(MEASURE_BLOCK_SDC) || echo $(MEASURE_VIEWS)/fdxec_$${grade}_func_$$corner.sdc); \
	    period=$$([ $$grade = 1125 ] && echo 889 || echo 800); \
	    FDXEC_CORE_PERIOD=$$period FDXEC_NETLIST=$(MEASURE_VIEWS)/fdxec.v FDXEC_SPEF=$(MEASURE_VIEWS)/fdxec.spef \
	    FDXEC_SDC=$$file FDXEC_SEQ_DIR=$(MEASURE_SEQ_DIR) FDXEC_CORNER=$$corner FDXEC_LABEL=$$sdc \
	    FDXEC_REPORT=$@ $(MEASURE_STA) $(MEASURE_ROOT)/flow/port_slacks.tcl > $(CRPR_DIR)/$*.log 2>&1 \
	    || { grep -v "^Warning 1212" $(CRPR_DIR)/$*.log | tail -10; rm -f $@; exit 1; }
	test -s $@

measure-crpr: $(CRPR_FIGS)
	rm -f $(MEASURE_OUT)/crpr.txt
	for grade in $(MEASURE_GRADES); do \
	    python3 $(MEASURE_ROOT)/flow/crpr_compare.py --grade $$grade $(addprefix --clock ,$(MEASURE_CLOCKS)) \
	        --out $(CRPR_DIR)/crpr_$$grade.txt $(CRPR_DIR)/$${grade}_*.fig \
	        > $(CRPR_DIR)/crpr_$$grade.log || { cat $(CRPR_DIR)/crpr_$$grade.log; exit 1; }; \
	    cat $(CRPR_DIR)/crpr_$$grade.txt >> $(MEASURE_OUT)/crpr.txt; \
	done
	cat $(MEASURE_OUT)/crpr.txt

# ------------------------------------------------------------------------------
# Shift mode with scan_en held at 1
# ------------------------------------------------------------------------------

SHIFT_DIR := $(MEASURE_OUT)/shift

# The session without the hold must leave no end unconstrained, or the
# count with it means nothing.
measure-shift: | measure-tools
	rm -rf $(SHIFT_DIR) $(MEASURE_OUT)/shift.txt
	mkdir -p $(SHIFT_DIR)
	for grade in $(MEASURE_GRADES); do \
	    FDXEC_NETLIST=$(MEASURE_VIEWS)/fdxec.v FDXEC_SPEF=$(MEASURE_VIEWS)/fdxec.spef \
	    FDXEC_SDC=$(MEASURE_VIEWS)/fdxec_$${grade}_shift_slow.sdc FDXEC_REPORT=$(SHIFT_DIR)/$$grade.txt \
	    $(MEASURE_STA) $(MEASURE_ROOT)/flow/shift_held.tcl > $(SHIFT_DIR)/$$grade.log 2>&1 \
	    || { grep -v "^Warning 1212" $(SHIFT_DIR)/$$grade.log | tail -10; exit 1; }; \
	    awk -v grade=$$grade -v report=$(SHIFT_DIR)/$$grade.txt \
	        'NF != 11 || $$2 != "endpoints" || $$4 != "unconstrained" || $$1 != (NR == 1 ? "switching" : "held") \
	            { print "measure-shift: unparsed line " NR " of " report ": " $$0; bad = 1; exit 1 } \
	        $$1 == "switching" && $$5 != 0 \
	            { print "measure-shift: " $$5 " ends unconstrained with scan_en switching"; bad = 1; exit 1 } \
	        { printf "shift %s SS scan_en %-9s %6d of %5d endpoints unconstrained, setup %.1f ps, hold %.1f ps\n", \
	              grade, $$1, $$5, $$3, $$9, $$11 } \
	        END { if (bad) exit 1; if (NR != 2) { print "measure-shift: " NR " lines in " report ", not 2"; exit 1 } }' \
	        $(SHIFT_DIR)/$$grade.txt >> $(MEASURE_OUT)/shift.txt || { cat $(MEASURE_OUT)/shift.txt; exit 1; }; \
	done
	cat $(MEASURE_OUT)/shift.txt

# ------------------------------------------------------------------------------
# The router's own extraction against sign-off's
# ------------------------------------------------------------------------------

EXTRACT_DIR := $(MEASURE_OUT)/extraction

measure-extraction: | measure-tools
	rm -rf $(EXTRACT_DIR) $(MEASURE_OUT)/extraction.txt
	mkdir -p $(EXTRACT_DIR)
	$(call measure_need,$(MEASURE_ODB),final database)
	$(call measure_need,$(MEASURE_SIGNOFF_SPEF),sign-off's extraction)
	cd $(EXTRACT_DIR) && FDXEC_DB=$(MEASURE_ODB) FDXEC_SPEF=$(EXTRACT_DIR)/router.spef \
	    $(MEASURE_PNR) $(MEASURE_ROOT)/flow/router_spef.tcl > $(EXTRACT_DIR)/router.log 2>&1 \
	    || { tail -10 $(EXTRACT_DIR)/router.log; exit 1; }
	python3 $(MEASURE_ROOT)/flow/spef_totals.py --router $(EXTRACT_DIR)/router.spef \
	    --signoff $(MEASURE_SIGNOFF_SPEF) --nets $(MEASURE_NETS) --out $(MEASURE_OUT)/extraction.txt

# ------------------------------------------------------------------------------
# Failing cases
# ------------------------------------------------------------------------------

# Every measurement must fail on a missing input; the comparisons must fail
# on a figure taken out, on a slack that is no number, on a net total that
# is no number and on net totals that disagree with their capacitances.
MEASURE_FAULT := $(MEASURE_OUT)/fault

measure-fault: | measure-tools
	rm -rf $(MEASURE_FAULT) && mkdir -p $(MEASURE_FAULT)
	FDXEC_NETLIST=$(MEASURE_VIEWS)/fdxec.v FDXEC_SPEF=$(MEASURE_FAULT)/no_such.spef \
	    FDXEC_SDC=$(MEASURE_BLOCK_SDC) FDXEC_SEQ_DIR=$(MEASURE_SEQ_DIR) FDXEC_CORNER=slow FDXEC_LABEL=block \
	    FDXEC_REPORT=$(MEASURE_FAULT)/missing.fig $(MEASURE_STA) $(MEASURE_ROOT)/flow/port_slacks.tcl \
	    > $(MEASURE_FAULT)/port_slacks.log 2>&1; test $$? -eq 2
	grep -q "^port_slacks: missing input .*no_such.spef" $(MEASURE_FAULT)/port_slacks.log
	FDXEC_NETLIST=$(MEASURE_VIEWS)/fdxec.v FDXEC_SPEF=$(MEASURE_VIEWS)/fdxec.spef \
	    FDXEC_SDC=$(MEASURE_FAULT)/no_such.sdc FDXEC_REPORT=$(MEASURE_FAULT)/missing.txt \
	    $(MEASURE_STA) $(MEASURE_ROOT)/flow/shift_held.tcl > $(MEASURE_FAULT)/shift_held.log 2>&1; test $$? -eq 2
	grep -q "^shift_held: missing input .*no_such.sdc" $(MEASURE_FAULT)/shift_held.log
	FDXEC_DB=$(MEASURE_FAULT)/no_such.odb FDXEC_SPEF=$(MEASURE_FAULT)/router.spef \
	    $(MEASURE_PNR) $(MEASURE_ROOT)/flow/router_spef.tcl > $(MEASURE_FAULT)/router_spef.log 2>&1; test $$? -eq 2
	grep -q "^router_spef: missing input .*no_such.odb" $(MEASURE_FAULT)/router_spef.log
	test ! -e $(MEASURE_FAULT)/router.spef
	$(call measure_need,$(CRPR_DIR)/crpr_1250.txt,a table of measure-crpr)
	$(call measure_need,$(EXTRACT_DIR)/router.spef,the router's extraction of measure-extraction)
	cat $(CRPR_DIR)/1250_*.fig > $(MEASURE_FAULT)/all.fig
	grep -v "^handoff FF hold input apb_pclk " $(MEASURE_FAULT)/all.fig > $(MEASURE_FAULT)/short.fig
	test $$(wc -l < $(MEASURE_FAULT)/short.fig) -eq $$(($$(wc -l < $(MEASURE_FAULT)/all.fig) - 1))
	python3 $(MEASURE_ROOT)/flow/crpr_compare.py --grade 1250 $(addprefix --clock ,$(MEASURE_CLOCKS)) \
	    $(MEASURE_FAULT)/short.fig > $(MEASURE_FAULT)/short.log; test $$? -eq 1
	grep -q "^crpr_compare: FAIL no figure handoff FF hold input apb_pclk" $(MEASURE_FAULT)/short.log
	sed '1s/ -\?[0-9.]\+ / n\/a /' $(MEASURE_FAULT)/all.fig > $(MEASURE_FAULT)/word.fig
	! cmp -s $(MEASURE_FAULT)/all.fig $(MEASURE_FAULT)/word.fig
	python3 $(MEASURE_ROOT)/flow/crpr_compare.py --grade 1250 $(addprefix --clock ,$(MEASURE_CLOCKS)) \
	    $(MEASURE_FAULT)/word.fig > $(MEASURE_FAULT)/word.log; test $$? -eq 1
	grep -q "^crpr_compare: FAIL unparsed line" $(MEASURE_FAULT)/word.log
	python3 $(MEASURE_ROOT)/flow/crpr_compare.py --grade 1250 $(addprefix --clock ,$(MEASURE_CLOCKS)) \
	    $(MEASURE_FAULT)/no_such.fig 2> $(MEASURE_FAULT)/missing_fig.log; test $$? -eq 2
	sed '0,/^\*D_NET \(\S*\) \S*$$/s//*D_NET \1 n\/a/' $(EXTRACT_DIR)/router.spef > $(MEASURE_FAULT)/word.spef
	! cmp -s $(EXTRACT_DIR)/router.spef $(MEASURE_FAULT)/word.spef
	python3 $(MEASURE_ROOT)/flow/spef_totals.py --router $(MEASURE_FAULT)/word.spef \
	    --signoff $(MEASURE_SIGNOFF_SPEF) > $(MEASURE_FAULT)/word_spef.log; test $$? -eq 1
	grep -q "^spef_totals: FAIL .*word.spef:[0-9]*: 'n/a' is not a number" $(MEASURE_FAULT)/word_spef.log
	sed '0,/^\*D_NET \(\S*\) \S*$$/s//*D_NET \1 1/' $(EXTRACT_DIR)/router.spef > $(MEASURE_FAULT)/total.spef
	python3 $(MEASURE_ROOT)/flow/spef_totals.py --router $(MEASURE_FAULT)/total.spef \
	    --signoff $(MEASURE_SIGNOFF_SPEF) > $(MEASURE_FAULT)/total_spef.log; test $$? -eq 1
	grep -q "^spef_totals: FAIL .*total.spef: net totals .* are not the sum" $(MEASURE_FAULT)/total_spef.log
	python3 $(MEASURE_ROOT)/flow/spef_totals.py --router $(MEASURE_FAULT)/no_such.spef \
	    --signoff $(MEASURE_SIGNOFF_SPEF) 2> $(MEASURE_FAULT)/missing_spef.log; test $$? -eq 2
	@echo "measure-fault: every measurement failed on its bad input, as it must"
