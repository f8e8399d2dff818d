# ------------------------------------------------------------------------------
# abandon.mk
# Make rules of the abandoned APB transfer case (tb/fdxec_abandon_tb.sv)
# ------------------------------------------------------------------------------

# make check-abandon-rtl [RTL_DIR=dir]      the case on RTL, in poppy and in Verilator;
#                                           default: rtl/
# make check-abandon-netlist [NETLIST=file] the case on a gate netlist, in poppy with the
#                                           kit's cell models; default: the synthesized netlist
# make check-abandon-fault                  the case must fail, with a MISMATCH line, on
#                                           release 1.1's APB unit (eco/proof/proof.mk)
#
# Each run passes when its log ends in BENCH PASS, Verilator's closing report
# aside, and no line says BENCH FAIL or MISMATCH.

ABANDON_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ABANDON_BUILD   := $(ABANDON_ROOT)/build/abandon
ABANDON_TB      := $(ABANDON_ROOT)/tb/fdxec_abandon_tb.sv
ABANDON_SRAM    := $(ABANDON_ROOT)/tb/fakeram7_2048x39_model.sv
ABANDON_SEEDS   := 1 2
ABANDON_PERIOD  := 0.889
ABANDON_THREADS ?= 4

# Defaults of RTL_DIR and NETLIST, which are read in the recipes alone
ABANDON_RTL_DEFAULT     := $(ABANDON_ROOT)/rtl
ABANDON_NETLIST_DEFAULT := $(ABANDON_ROOT)/build/flow/synth/fdxec.v
ABANDON_RTL_DIR          = $(abspath $(or $(RTL_DIR),$(ABANDON_RTL_DEFAULT)))
ABANDON_NETLIST          = $(abspath $(or $(NETLIST),$(ABANDON_NETLIST_DEFAULT)))

POPPY     ?= poppy
VERILATOR ?= verilator
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

ABANDON_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ABANDON_KIT      := $(sort $(wildcard $(ABANDON_CELLS)/asap7sc7p5t_*.v)) $(ABANDON_CELLS)/empty.v
ABANDON_ICG      := $(ABANDON_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Four-state runs, as tools/checks.mk makes them: RTL with the clock-gate
# cell's model, a netlist with every kit model and the threshold models
ABANDON_SIM         = cd $(ABANDON_ROOT) && $(POPPY) sim --timescale 1ns/1ps --threads $(ABANDON_THREADS) \
                      --top fdxec_abandon_tb
ABANDON_SIM_RTL     = -v $(ABANDON_ICG) $(ABANDON_SRAM)
ABANDON_SIM_NETLIST = -nospecify $(addprefix -v ,$(ABANDON_KIT)) $(ABANDON_SRAM)

# Verilator as sign-off's bench step builds it: two-state, --binary --timing
ABANDON_VERILATOR = cd $(ABANDON_ROOT) && $(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(ABANDON_THREADS) \
                    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                    --x-initial unique --x-assign unique --top-module fdxec_abandon_tb -o bench

# $(1) log, $(2) simulator's exit status: the verdict of one run
define abandon_judge
last=$$(grep -v '^- ' $(1) | grep -v '^[[:space:]]*$$' | tail -n 1); \
if [ "$$last" = "BENCH PASS" ] && [ $(2) -eq 0 ] && ! grep -q -e "BENCH FAIL" -e "MISMATCH" $(1); then \
    echo "PASS  $(1)"; \
else \
    echo "FAIL  $(1): exit $(2), last line: $$last"; grep -m 1 "MISMATCH" $(1); false; \
fi
endef

# $(1) folder, $(2) design sources and models, $(3) seed: one poppy run, timed
define abandon_poppy
t0=$$(date +%s%N); \
($(ABANDON_SIM) $(2) $(ABANDON_TB) +seed=$(3) +period_ns=$(ABANDON_PERIOD)) > $(1)/poppy_seed$(3).log 2>&1; \
status=$$?; t1=$$(date +%s%N); \
echo "poppy seed $(3): $$(( (t1 - t0) / 1000000 )) ms"; \
$(call abandon_judge,$(1)/poppy_seed$(3).log,$$status)
endef

# $(1) folder, $(2) RTL folder: $(1)/files.f lists design.json's sources, taken from $(2)
define abandon_files
mkdir -p $(1)
cd $(ABANDON_ROOT) && $(PYTHON) -c 'import json, os, sys; \
names = [os.path.join(sys.argv[1], os.path.basename(name)) for name in json.load(open("design.json"))["files"]]; \
missing = [name for name in names if not os.path.isfile(name)]; \
sys.exit("check-abandon: missing " + " ".join(missing)) if missing else print("\n".join(names))' \
    $(2) > $(1)/files.f
endef

.PHONY: check-abandon check-abandon-rtl check-abandon-netlist check-abandon-fault

check-abandon: check-abandon-rtl check-abandon-netlist check-abandon-fault

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

check-abandon-rtl:
	rm -rf $(ABANDON_BUILD)/rtl
	$(call abandon_files,$(ABANDON_BUILD)/rtl,$(ABANDON_RTL_DIR))
	@echo "check-abandon-rtl: $(ABANDON_RTL_DIR)"
	$(ABANDON_VERILATOR) --Mdir $(ABANDON_BUILD)/rtl/verilator -f $(ABANDON_BUILD)/rtl/files.f $(ABANDON_ICG) \
	    $(ABANDON_SRAM) $(ABANDON_TB) > $(ABANDON_BUILD)/rtl/verilator_build.log 2>&1 \
	    || { grep -m 5 "%Error" $(ABANDON_BUILD)/rtl/verilator_build.log; exit 1; }
	@status=0; for seed in $(ABANDON_SEEDS); do \
	    ($(call abandon_poppy,$(ABANDON_BUILD)/rtl,-f $(ABANDON_BUILD)/rtl/files.f $(ABANDON_SIM_RTL),$$seed)) || status=1; \
	    t0=$$(date +%s%N); \
	    (cd $(ABANDON_ROOT) && $(ABANDON_BUILD)/rtl/verilator/bench +verilator+seed+1 +seed=$$seed \
	        +period_ns=$(ABANDON_PERIOD)) > $(ABANDON_BUILD)/rtl/verilator_seed$$seed.log 2>&1; \
	    run=$$?; t1=$$(date +%s%N); \
	    echo "verilator seed $$seed: $$(( (t1 - t0) / 1000000 )) ms"; \
	    ($(call abandon_judge,$(ABANDON_BUILD)/rtl/verilator_seed$$seed.log,$$run)) || status=1; \
	done; exit $$status
	@echo "check-abandon-rtl: the case passed in poppy and Verilator"

# ------------------------------------------------------------------------------
# Gate netlist
# ------------------------------------------------------------------------------

check-abandon-netlist:
	@test -r $(ABANDON_NETLIST) || { echo "check-abandon-netlist: input $(ABANDON_NETLIST) is missing or unreadable"; exit 2; }
	rm -rf $(ABANDON_BUILD)/netlist && mkdir -p $(ABANDON_BUILD)/netlist
	cp $(ABANDON_NETLIST) $(ABANDON_BUILD)/netlist/fdxec.v
	$(PYTHON) $(ABANDON_ROOT)/scripts/reset_x_check.py cells --netlist $(ABANDON_BUILD)/netlist/fdxec.v \
	    --models $(ABANDON_CELLS) --out $(ABANDON_BUILD)/netlist/cells.v
	@echo "check-abandon-netlist: $(ABANDON_NETLIST)"
	@status=0; for seed in $(ABANDON_SEEDS); do \
	    ($(call abandon_poppy,$(ABANDON_BUILD)/netlist,$(ABANDON_BUILD)/netlist/fdxec.v \
	        $(ABANDON_BUILD)/netlist/cells.v $(ABANDON_SIM_NETLIST),$$seed)) || status=1; \
	done; exit $$status
	@echo "check-abandon-netlist: the case passed on the netlist"

# ------------------------------------------------------------------------------
# Failing case: release 1.1's APB unit
# ------------------------------------------------------------------------------

# Release 1.1 does not survive an abandoned transfer (interface section 4.1):
# every run must fail, and with a MISMATCH line.
check-abandon-fault: $(REL11_DONE)
	rm -rf $(ABANDON_BUILD)/fault
	$(call abandon_files,$(ABANDON_BUILD)/fault,$(REL11_RTL))
	@status=0; for seed in $(ABANDON_SEEDS); do \
	    ($(call abandon_poppy,$(ABANDON_BUILD)/fault,-f $(ABANDON_BUILD)/fault/files.f $(ABANDON_SIM_RTL),$$seed)) \
	        > $(ABANDON_BUILD)/fault/verdict_seed$$seed.txt; \
	    run=$$?; cat $(ABANDON_BUILD)/fault/verdict_seed$$seed.txt; \
	    if [ $$run -eq 0 ]; then echo "check-abandon-fault: seed $$seed passed on release 1.1's APB unit"; status=1; \
	    elif ! grep -q "^MISMATCH" $(ABANDON_BUILD)/fault/poppy_seed$$seed.log; then \
	        echo "check-abandon-fault: seed $$seed failed without a MISMATCH line"; status=1; fi; \
	done; exit $$status
	@echo "check-abandon-fault: the case failed on release 1.1's APB unit, as it must"
