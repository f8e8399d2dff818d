# ------------------------------------------------------------------------------
# equivalence.mk
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# make eq-place         the placed netlist proved equal to the RTL by eqcheck
# make eq-place-fault   the same check, seen to fail on a netlist with one gate changed

EQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

GATESYN    ?= gatesyn
LAYPNR     ?= laypnr
EQCHECK    ?= eqcheck
EQ_THREADS ?= 4
EQ_WALL_S  ?= 600

# eqcheck refuses a path through a link, and build/ is one. It also refuses
# inputs in its work folder, so they lie in in/ below it.
EQ_DIR   := $(shell readlink -f $(EQ_ROOT)/build)/eq
EQ_WORK  := $(EQ_DIR)/work
EQ_IN    := $(EQ_WORK)/in
EQ_SYNTH := $(EQ_IN)/synth

EQ_PLACED_DEF   ?= $(EQ_ROOT)/build/flow/fdxec_placed.def
EQ_FLOW_NETLIST ?= $(EQ_ROOT)/build/flow/synth/fdxec.v

# Source order of the synthesis script: packages, then modules by name
EQ_SOURCES := $(patsubst $(EQ_ROOT)/%,%,$(sort $(wildcard $(EQ_ROOT)/rtl/*_pkg.sv)) \
    $(sort $(filter-out %_pkg.sv,$(wildcard $(EQ_ROOT)/rtl/*.sv))))

# SS libraries of the three thresholds, the SRAM last
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,RVT LVT SLVT, \
    $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(EQ_LIB_DIR)/fakeram7_2048x39.lib
EQ_COMMA := ,
EQ_EMPTY :=
EQ_SPACE := $(EQ_EMPTY) $(EQ_EMPTY)
EQ_LIB_LIST := $(subst $(EQ_SPACE),$(EQ_COMMA) ,$(strip $(patsubst %,'%',$(EQ_LIBS))))

# The one claim that passes. A pass whose claim names anything more (another
# input held, pins let off, another count of SRAMs) fails until this is reviewed.
EQ_CLAIM := the Lean checker accepted the certificate of mode replace, with registers free \
(not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers \
up in whatever state serves; golden_x: dont_care (an x in the golden may be any value); \
control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at \
their pins alone: 10

# The only x of the reference that golden_x: dont_care may cover
EQ_KNOWN_X := -e 'x Index in fdxec' -e 'x u_access.mem_rdata'

# Gate changed for the fault run: the first AND2 of the equalizer's multiplier
EQ_FAULT_UNDER := u_equalizer.u_equalize.

.PHONY: eq-place eq-place-fault

# ------------------------------------------------------------------------------
# Stage hints
# ------------------------------------------------------------------------------

# Synthesis again, from the flow's script and inputs, with -stages added to
# its synthesize command. The stages leave the netlist as it is, which
# eq-place checks against the flow's.
EQ_SYNTH_TCL := set argv [list $(EQ_SYNTH) $(EQ_THREADS)]; \
    rename synthesize ::flow_synthesize; \
    proc synthesize {args} { ::flow_synthesize {*}$$args -stages $(EQ_SYNTH)/stages }; \
    source tools/synth.tcl

$(EQ_SYNTH)/stages/hints.lec: $(wildcard $(EQ_ROOT)/rtl/*.sv) $(EQ_ROOT)/constraints/fdxec_func.sdc \
                              $(EQ_ROOT)/tools/synth.tcl
	rm -rf $(EQ_SYNTH)
	mkdir -p $(EQ_SYNTH)
	cd $(EQ_ROOT) && $(GATESYN) -e '$(EQ_SYNTH_TCL)' > $(EQ_DIR)/synth.log 2>&1 \
	    || (tail -40 $(EQ_DIR)/synth.log; exit 1)
	test -s $@

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# scan_out is tied to 0 in the RTL and ends the chains in the layout, so it
# leaves both designs.
$(EQ_IN)/ref.v: $(wildcard $(EQ_ROOT)/rtl/*.sv)
	ls $(EQ_LIBS) > /dev/null
	rm -f $@ $@.boxes $@.tmp $@.tmp.boxes
	mkdir -p $(EQ_IN)
	cd $(EQ_ROOT) && $(GATESYN) ref --top fdxec $(addprefix --lib ,$(EQ_LIBS)) \
	    --remove-port scan_out --ignore-assertions --threads $(EQ_THREADS) \
	    --findings $(EQ_IN)/ref.findings -o $@.tmp $(EQ_SOURCES) > $(EQ_DIR)/ref.log 2>&1 \
	    || (cat $(EQ_DIR)/ref.log; exit 1)
	grep -v -E '^(file|module|wire|memory|box|warning) ' $(EQ_IN)/ref.findings \
	    | grep -v -x -F $(EQ_KNOWN_X) > $(EQ_IN)/ref.unexpected || true
	@if [ -s $(EQ_IN)/ref.unexpected ]; then \
	    echo "Reference findings that golden_x: dont_care would hide:"; \
	    cat $(EQ_IN)/ref.unexpected; exit 1; fi
	mv $@.tmp.boxes $@.boxes
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Placed netlist
# ------------------------------------------------------------------------------

$(EQ_IN)/fdxec_placed_checked.v: $(EQ_PLACED_DEF) $(EQ_ROOT)/scripts/eq_prepare.tcl
	mkdir -p $(EQ_IN)
	FDXEC_DEF=$(EQ_PLACED_DEF) FDXEC_NETLIST=$(EQ_IN)/fdxec_placed.v \
	    FDXEC_NETLIST_CHECKED=$@.tmp $(LAYPNR) -exit $(EQ_ROOT)/scripts/eq_prepare.tcl \
	    > $(EQ_DIR)/prepare.log 2>&1 || (tail -20 $(EQ_DIR)/prepare.log; exit 1)
	mv $@.tmp $@

$(EQ_IN)/fdxec_changed.v: $(EQ_IN)/fdxec_placed_checked.v $(EQ_ROOT)/scripts/eq_prepare.py
	python3 $(EQ_ROOT)/scripts/eq_prepare.py $< $@ $(EQ_FAULT_UNDER) | tee $(EQ_DIR)/changed.txt
	! cmp -s $< $@

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

# eq_run NAME NETLIST: writes the job NAME.yaml, runs it and leaves a line in
# NAME/verdict that starts with PASS or FAIL. Only exit 0 with EQ_CLAIM passes:
# exit 2 (no answer) is a failure.
define eq_run
	sed -e 's|@NETLIST@|$(2)|' -e "s|@LIBS@|$(EQ_LIB_LIST)|" -e 's|@THREADS@|$(EQ_THREADS)|' \
	    -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@NAME@|$(1)|g' $(EQ_ROOT)/tools/eqcheck_job.yaml.in \
	    > $(EQ_WORK)/$(1).yaml
	rm -rf $(EQ_WORK)/$(1)
	mkdir -p $(EQ_WORK)/$(1)
	@cd $(EQ_WORK) && start=$$(date +%s); \
	    $(EQCHECK) --config $(1).yaml > $(1)/run.log 2>&1; code=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    verdict=$$(grep -o 'Verdict: .*' $(1)/run.log | tail -1); \
	    if [ $$code = 0 ] && [ "$$verdict" = "Verdict: EQUIVALENT (exit 0): $(EQ_CLAIM)" ]; then \
	        result=PASS; else result=FAIL; fi; \
	    echo "$$result, eqcheck exit $$code after $$seconds s: $${verdict:-no verdict line}" \
	        > $(1)/verdict
endef

EQ_INPUTS := $(EQ_SYNTH)/stages/hints.lec $(EQ_IN)/ref.v $(EQ_IN)/fdxec_placed_checked.v

eq-place: $(EQ_INPUTS)
	@if cmp -s $(EQ_SYNTH)/fdxec.v $(EQ_FLOW_NETLIST); then \
	    echo "Stage hints: from a netlist identical to the flow's"; \
	else \
	    echo "Stage hints: from a netlist that differs from the flow's, so they may serve less"; fi
	$(call eq_run,place,fdxec_placed_checked.v)
	@echo "eq-place: $$(cat $(EQ_WORK)/place/verdict)"
	@grep -q '^PASS' $(EQ_WORK)/place/verdict

# The changed netlist must end not equivalent (exit 1), with a trace.
eq-place-fault: $(EQ_INPUTS) $(EQ_IN)/fdxec_changed.v
	$(call eq_run,fault,fdxec_changed.v)
	@echo "eq-place-fault: changed netlist: $$(cat $(EQ_WORK)/fault/verdict)"
	@grep -q '^FAIL, eqcheck exit 1 ' $(EQ_WORK)/fault/verdict
	@test -s $(EQ_WORK)/fault/difference.vcd
