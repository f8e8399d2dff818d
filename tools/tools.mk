# ------------------------------------------------------------------------------
# tools.mk
# Tool commands and the synthesis rule
# ------------------------------------------------------------------------------

TOOLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck

# Place and route: the flow runs laypnr in place of openroad
PNR_EXE  := $(shell command -v $(LAYPNR))
# Pictures: laypnr draws none
VIEW_EXE := $(shell command -v openroad)
# Plain timing of the hand-off views
STA_EXE  := $(shell command -v sta)

# laypnr's own commands, called by the layout scripts
export PNR_HOOKS := $(TOOLS_ROOT)/tools/pnr_hooks.tcl

SYNTH_THREADS ?= 8
SYNTH_DIR     := $(TOOLS_ROOT)/build/flow/synth
SYNTH_NETLIST := $(SYNTH_DIR)/fdxec.v

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Content stamp of the synthesis inputs: a new date alone redoes nothing.
SYNTH_STAMP  := $(TOOLS_ROOT)/build/flow/stamps/synth.stamp
SYNTH_INPUTS  = $(wildcard $(TOOLS_ROOT)/rtl/*.sv) $(TOOLS_ROOT)/constraints/fdxec_func.sdc \
                $(TOOLS_ROOT)/tools/synth.tcl

$(SYNTH_STAMP): FORCE
	@python3 $(TOOLS_ROOT)/scripts/stamp.py $@ $(SYNTH_INPUTS)

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	cd $(TOOLS_ROOT) && $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)

.PHONY: FORCE
FORCE:
