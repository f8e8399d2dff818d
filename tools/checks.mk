# ------------------------------------------------------------------------------
# checks.mk
# Make rules of the project's own checks
# ------------------------------------------------------------------------------

# make -f tools/checks.mk checks          every check on the current build
# make -f tools/checks.mk checks-fault    every check, each seen to fail on a bad input
# make -f tools/checks.mk power-breakdown power by instance group and SRAM enable duty, after check-idle-power
# make -f tools/checks.mk bench-random    the main testbench from random register values, with its failing case

CHECKS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks

POPPY        ?= poppy
OPENROAD     ?= openroad
STA          ?= sta
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
CHECKS_THREADS ?= 4

CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS   := $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v)) $(CELL_MODELS)/empty.v
ICG_MODEL    := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODEL   := $(CHECKS_ROOT)/tb/fakeram7_2048x39_model.sv

# Inputs; give the final netlist and the routed DEF here once they exist
RESET_X_NETLIST ?= $(CHECKS_ROOT)/build/flow/synth/fdxec.v
SCAN_DEF        ?= $(CHECKS_ROOT)/build/flow/fdxec_placed.def
SLVT_NETLIST    ?= $(CHECKS_ROOT)/build/flow/synth/fdxec.v
LAYERS_DEF      ?= $(CHECKS_ROOT)/build/flow/fdxec_final.def
PLACED_DEF      ?= $(CHECKS_ROOT)/build/flow/fdxec_placed.def
POWER_NETLIST   ?= $(CHECKS_ROOT)/build/flow/synth/fdxec.v
POWER_SPEF      ?=

# Four-state runs: RTL with the ICG cell's model, netlists with every kit model
SIM          = cd $(CHECKS_ROOT) && $(POPPY) sim --timescale 1ns/1ps --threads $(CHECKS_THREADS)
SIM_RTL      = -v $(ICG_MODEL) $(SRAM_MODEL)
SIM_NETLIST  = -nospecify $(addprefix -v ,$(KIT_MODELS)) $(SRAM_MODEL)

define need
test -r $(1) || { echo "$(2): input $(1) is missing or unreadable"; exit 2; }
endef

.PHONY: checks checks-fault \
        check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-fault \
        check-scan check-scan-fault check-slvt check-slvt-fault \
        check-layers check-layers-placed check-layers-fault check-idle-power check-idle-power-fault \
        check-gating check-gating-fault power-breakdown power-breakdown-fault \
        bench-random bench-random-runs bench-random-fault

checks: check-reset-x check-scan check-slvt check-layers check-idle-power check-gating

checks-fault: check-reset-x-fault check-scan-fault check-slvt-fault check-layers-fault check-idle-power-fault \
              check-gating-fault

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

RESET_X_TB := $(CHECKS_ROOT)/tb/fdxec_reset_x_tb.sv

# $(1) folder, $(2) design sources
define reset_x_run
	$(SIM) --top fdxec_reset_x_tb $(2) $(RESET_X_TB) > $(1)/sim.log 2>&1; \
	    $(PYTHON) $(CHECKS_ROOT)/scripts/reset_x_check.py judge --log $(1)/sim.log --status $$?
endef

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	mkdir -p $(CHECKS_BUILD)/reset_x_rtl
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/reset_x_check.py files --design design.json \
	    --out $(CHECKS_BUILD)/reset_x_rtl/files.f
	$(call reset_x_run,$(CHECKS_BUILD)/reset_x_rtl,-f $(CHECKS_BUILD)/reset_x_rtl/files.f $(SIM_RTL))

check-reset-x-netlist:
	@$(call need,$(RESET_X_NETLIST),check-reset-x-netlist)
	mkdir -p $(CHECKS_BUILD)/reset_x_netlist
	cp $(RESET_X_NETLIST) $(CHECKS_BUILD)/reset_x_netlist/fdxec.v
	$(PYTHON) $(CHECKS_ROOT)/scripts/reset_x_check.py cells --netlist $(CHECKS_BUILD)/reset_x_netlist/fdxec.v \
	    --models $(CELL_MODELS) --out $(CHECKS_BUILD)/reset_x_netlist/cells.v
	$(call reset_x_run,$(CHECKS_BUILD)/reset_x_netlist,$(CHECKS_BUILD)/reset_x_netlist/fdxec.v \
	    $(CHECKS_BUILD)/reset_x_netlist/cells.v $(SIM_NETLIST))

# A copy of the RTL with the through-bus output valid left unreset must fail,
# and so must a missing netlist.
RESET_X_FAULT := $(CHECKS_BUILD)/reset_x_fault

check-reset-x-fault:
	rm -rf $(RESET_X_FAULT) && mkdir -p $(RESET_X_FAULT)/rtl
	cp $(CHECKS_ROOT)/rtl/*.sv $(RESET_X_FAULT)/rtl/
	sed -i '/second_valid <= 1.b0;/d' $(RESET_X_FAULT)/rtl/fdxec_thru.sv
	! cmp -s $(CHECKS_ROOT)/rtl/fdxec_thru.sv $(RESET_X_FAULT)/rtl/fdxec_thru.sv
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/reset_x_check.py files --design design.json --root $(RESET_X_FAULT) \
	    --out $(RESET_X_FAULT)/files.f
	($(call reset_x_run,$(RESET_X_FAULT),-f $(RESET_X_FAULT)/files.f $(SIM_RTL))) > $(RESET_X_FAULT)/verdict.txt; \
	    status=$$?; cat $(RESET_X_FAULT)/verdict.txt; test $$status -eq 1
	grep -q "^FAIL  unknown dsb_n_valid" $(RESET_X_FAULT)/verdict.txt
	$(PYTHON) $(CHECKS_ROOT)/scripts/reset_x_check.py cells --netlist $(RESET_X_FAULT)/no_such.v \
	    --models $(CELL_MODELS) --out $(RESET_X_FAULT)/cells.v; test $$? -eq 2
	@echo "check-reset-x-fault: the check failed on both bad inputs, as it must"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_DIR := $(CHECKS_BUILD)/scan
SCAN_TB  := $(CHECKS_ROOT)/tb/fdxec_scan_tb.sv

# $(1) folder with scan_chains.svh and cells.v, $(2) netlist
define scan_run
	$(SIM) --top fdxec_scan_tb +incdir+$(1) $(2) $(1)/cells.v $(SIM_NETLIST) $(SCAN_TB) > $(1)/sim.log 2>&1; \
	    $(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_check.py judge --log $(1)/sim.log --status $$? \
	    --chains $(1)/scan_chains.svh
endef

# The stitched netlist is written from the placed DEF, the only form in which
# the layout leaves it.
check-scan:
	@$(call need,$(SCAN_DEF),check-scan)
	mkdir -p $(SCAN_DIR)
	cp $(SCAN_DEF) $(SCAN_DIR)/fdxec.def
	FDXEC_DEF=$(SCAN_DIR)/fdxec.def FDXEC_NETLIST_OUT=$(SCAN_DIR)/fdxec_scan.v FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit -no_init $(CHECKS_ROOT)/scripts/scan_shift_check.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_check.py trace --netlist $(SCAN_DIR)/fdxec_scan.v \
	    --out $(SCAN_DIR)/scan_chains.svh
	$(PYTHON) $(CHECKS_ROOT)/scripts/reset_x_check.py cells --netlist $(SCAN_DIR)/fdxec_scan.v \
	    --models $(CELL_MODELS) --out $(SCAN_DIR)/cells.v
	$(call scan_run,$(SCAN_DIR),$(SCAN_DIR)/fdxec_scan.v)

# One flop's SI moved to the flop two places ahead must fail the trace, and
# the same netlist must fail the shift against the good chain table. A
# missing DEF must fail too.
SCAN_FAULT := $(CHECKS_BUILD)/scan_fault

check-scan-fault: check-scan
	rm -rf $(SCAN_FAULT) && mkdir -p $(SCAN_FAULT)
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_check.py fault --netlist $(SCAN_DIR)/fdxec_scan.v \
	    --chain 3 --position 500 --out $(SCAN_FAULT)/fdxec_scan.v
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_check.py trace --netlist $(SCAN_FAULT)/fdxec_scan.v \
	    --out $(SCAN_FAULT)/traced.svh > $(SCAN_FAULT)/trace.txt; status=$$?; cat $(SCAN_FAULT)/trace.txt; \
	    test $$status -eq 1
	grep -q "^FAIL  chain 3: .* reaches 2 scan inputs" $(SCAN_FAULT)/trace.txt
	cp $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/cells.v $(SCAN_FAULT)/
	($(call scan_run,$(SCAN_FAULT),$(SCAN_FAULT)/fdxec_scan.v)) > $(SCAN_FAULT)/verdict.txt; \
	    status=$$?; tail -8 $(SCAN_FAULT)/verdict.txt; test $$status -eq 1
	grep -q "^FAIL  chain 3 FAIL" $(SCAN_FAULT)/verdict.txt
	FDXEC_DEF=$(SCAN_FAULT)/no_such.def FDXEC_NETLIST_OUT=$(SCAN_FAULT)/none.v FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit -no_init $(CHECKS_ROOT)/scripts/scan_shift_check.tcl > $(SCAN_FAULT)/missing.log 2>&1; \
	    status=$$?; tail -1 $(SCAN_FAULT)/missing.log; test $$status -eq 2
	@echo "check-scan-fault: the check failed on every bad input, as it must"

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

check-slvt:
	$(PYTHON) $(CHECKS_ROOT)/scripts/slvt_share.py $(SLVT_NETLIST)

# Every RVT and LVT cell turned SLVT must go over the limit, a cut netlist must fail
# as unparsed, and a missing one as missing.
SLVT_FAULT := $(CHECKS_BUILD)/slvt_fault

check-slvt-fault:
	@$(call need,$(SLVT_NETLIST),check-slvt-fault)
	rm -rf $(SLVT_FAULT) && mkdir -p $(SLVT_FAULT)
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(SLVT_NETLIST) > $(SLVT_FAULT)/all_slvt.v
	$(PYTHON) $(CHECKS_ROOT)/scripts/slvt_share.py $(SLVT_FAULT)/all_slvt.v > $(SLVT_FAULT)/over.txt; \
	    status=$$?; cat $(SLVT_FAULT)/over.txt; test $$status -eq 1
	grep -q "^slvt_share: FAIL SLVT share .* over the limit" $(SLVT_FAULT)/over.txt
	head -c 200000 $(SLVT_NETLIST) > $(SLVT_FAULT)/cut.v
	$(PYTHON) $(CHECKS_ROOT)/scripts/slvt_share.py $(SLVT_FAULT)/cut.v; test $$? -eq 1
	$(PYTHON) $(CHECKS_ROOT)/scripts/slvt_share.py $(SLVT_FAULT)/no_such.v; test $$? -eq 2
	@echo "check-slvt-fault: the check failed on every bad input, as it must"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

check-layers:
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_layers.py $(LAYERS_DEF)

# Until the block is routed: supply layers of the placed DEF
check-layers-placed:
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_layers.py $(PLACED_DEF) --power-only

LAYERS_FAULT := $(CHECKS_BUILD)/layers_fault

# A small routed block: VDD and VSS on M9 pins, straps and rails, one signal
# net from M2 to M3. The bad copies add a signal wire on M8, a signal via to
# M8, a VDD strap on M5 and a VDD pin on M7.
define LAYERS_SNIPPET
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN snippet ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -9000 ) ( 800 9000 ) + FIXED ( 5000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -9000 ) ( 800 9000 ) + FIXED ( 15000 10000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 4000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 5000 1000 ) ( 5000 19000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1000 2160 ) ( 19000 2160 )
      NEW M8 40 + SHAPE DRCFILL ( 4232 2160 ) ( 5768 2160 )
      NEW M8 0 + SHAPE STRIPE ( 5000 2160 ) VIA89
      NEW M7 0 + SHAPE STRIPE ( 5000 2160 ) VIA78 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 15000 1000 ) ( 15000 19000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 2430 ) ( 19000 2430 ) ;
END SPECIALNETS
NETS 1 ;
    - data_in ( PIN data_in ) + USE SIGNAL
      + ROUTED M2 ( 0 4000 ) ( 3000 * ) VIA23 ( * 6000 )
      NEW M3 ( 3000 6000 ) ( * 7000 ) ;
END NETS
END DESIGN
endef
export LAYERS_SNIPPET

check-layers-fault:
	@$(call need,$(PLACED_DEF),check-layers-fault)
	rm -rf $(LAYERS_FAULT) && mkdir -p $(LAYERS_FAULT)
	printf '%s\n' "$$LAYERS_SNIPPET" > $(LAYERS_FAULT)/good.def
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_layers.py $(LAYERS_FAULT)/good.def
	sed 's/NEW M3 ( 3000 6000 ) ( \* 7000 ) ;/NEW M3 ( 3000 6000 ) ( * 7000 ) NEW M8 ( 3000 7000 ) ( 9000 * ) ;/' \
	    $(LAYERS_FAULT)/good.def > $(LAYERS_FAULT)/signal_m8.def
	sed 's/NEW M3 ( 3000 6000 ) ( \* 7000 ) ;/NEW M7 ( 3000 6000 ) VIA78 ;/' \
	    $(LAYERS_FAULT)/good.def > $(LAYERS_FAULT)/signal_via78.def
	sed 's/+ ROUTED M9 1600 + SHAPE STRIPE ( 5000 1000 )/+ ROUTED M5 1600 + SHAPE STRIPE ( 5000 1000 )/' \
	    $(LAYERS_FAULT)/good.def > $(LAYERS_FAULT)/strap_m5.def
	sed '0,/+ PORT + LAYER M9/s//+ PORT + LAYER M7/' $(LAYERS_FAULT)/good.def > $(LAYERS_FAULT)/pin_m7.def
	sed '0,/NEW M9 1600 + SHAPE STRIPE/s//NEW M6 1600 + SHAPE STRIPE/' $(PLACED_DEF) \
	    > $(LAYERS_FAULT)/placed_strap_m6.def
	for bad in signal_m8 signal_via78 strap_m5 pin_m7; do \
	    $(PYTHON) $(CHECKS_ROOT)/scripts/check_layers.py $(LAYERS_FAULT)/$$bad.def > $(LAYERS_FAULT)/$$bad.txt; \
	    status=$$?; grep "^FAIL" $(LAYERS_FAULT)/$$bad.txt; test $$status -eq 1 || exit 1; \
	done
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_layers.py $(LAYERS_FAULT)/placed_strap_m6.def --power-only \
	    > $(LAYERS_FAULT)/placed_strap_m6.txt; status=$$?; grep "^FAIL" $(LAYERS_FAULT)/placed_strap_m6.txt; \
	    test $$status -eq 1
	grep -q "^FAIL  signal net data_in: wire on M8" $(LAYERS_FAULT)/signal_m8.txt
	grep -q "^FAIL  signal net data_in: via VIA78 reaches M8" $(LAYERS_FAULT)/signal_via78.txt
	grep -q "^FAIL  supply net VDD: stripe on M5" $(LAYERS_FAULT)/strap_m5.txt
	grep -q "^FAIL  supply pin VDD: shape on M7" $(LAYERS_FAULT)/pin_m7.txt
	grep -q "^FAIL  supply net VDD: stripe on M6" $(LAYERS_FAULT)/placed_strap_m6.txt
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_layers.py $(LAYERS_FAULT)/no_such.def; test $$? -eq 2
	@echo "check-layers-fault: the check failed on every bad input, as it must"

# ------------------------------------------------------------------------------
# Idle power
# ------------------------------------------------------------------------------

# POWER_GRADE=1250 (800 ps, cell power at full load at most 40.0 mW) or
# 1125 (889 ps, reported against release 1.1's 29.9 mW, not held to it)
POWER_GRADE ?= 1250
POWER_1125  := $(filter 1125,$(POWER_GRADE))
POWER_DIR   := $(CHECKS_BUILD)/power$(if $(POWER_1125),_1125)
POWER_TOP   := $(CHECKS_ROOT)/tests/power/fdxec_power_top.sv
BENCH_TB    := $(CHECKS_ROOT)/tb/fdxec_tb.sv
POWER_PS    := $(if $(POWER_1125),889,800)
POWER_LIMIT := $(if $(POWER_1125),,--full-limit-mw 40.0)
POWER_ARGS   = +test=workload +period_ns=0.$(POWER_PS)

# $(1) window. A warning of the activity reader (a clock period that differs
# from the SDC's, a clock without transitions, a zero span) fails the run.
define power_window
	rm -f $(POWER_DIR)/$(1).rpt
	FDXEC_NETLIST=$(POWER_DIR)/fdxec.v FDXEC_VCD=$(POWER_DIR)/$(1).vcd FDXEC_SCOPE=fdxec_power_top/bench/dut \
	    FDXEC_SDC=$(CHECKS_ROOT)/constraints/fdxec_func.sdc FDXEC_CORE_PERIOD=$(POWER_PS) FDXEC_SPEF=$(POWER_SPEF) \
	    FDXEC_REPORT=$(POWER_DIR)/$(1).rpt FLOW_HOME=$(FLOW_HOME) \
	    $(STA) -no_init -exit $(CHECKS_ROOT)/scripts/idle_power.tcl > $(POWER_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(POWER_DIR)/$(1).log; exit 1; }
	! grep -E "^(Error|Warning 14[5-9][0-9])" $(POWER_DIR)/$(1).log
endef

# The netlist runs the whole workload from random register values, as in
# gate-level sign-off, and dumps only the span of the two windows, which the
# RTL run of the same bench places.
check-idle-power:
	@$(call need,$(POWER_NETLIST),check-idle-power)
	mkdir -p $(POWER_DIR)
	cp $(POWER_NETLIST) $(POWER_DIR)/fdxec.v
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/reset_x_check.py files --design design.json --out $(POWER_DIR)/files.f
	$(SIM) --top fdxec_tb -f $(POWER_DIR)/files.f $(SIM_RTL) $(BENCH_TB) $(POWER_ARGS) > $(POWER_DIR)/rtl.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/rtl.log; exit 1; }
	$(PYTHON) $(CHECKS_ROOT)/scripts/idle_power.py span --log $(POWER_DIR)/rtl.log > $(POWER_DIR)/span.txt
	$(PYTHON) $(CHECKS_ROOT)/scripts/reset_x_check.py cells --netlist $(POWER_DIR)/fdxec.v --models $(CELL_MODELS) \
	    --out $(POWER_DIR)/cells.v
	rm -f $(POWER_DIR)/window.vcd
	read from to < $(POWER_DIR)/span.txt && \
	    $(SIM) --top fdxec_power_top -initreg random:1 $(CHECKS_ROOT)/rtl/fdxec_pkg.sv $(POWER_DIR)/fdxec.v \
	    $(POWER_DIR)/cells.v $(SIM_NETLIST) $(BENCH_TB) $(POWER_TOP) $(POWER_ARGS) \
	    +dump_file=$(POWER_DIR)/window.vcd +dump_from_ns=$$from +dump_to_ns=$$to > $(POWER_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/netlist.log; exit 1; }
	$(PYTHON) $(CHECKS_ROOT)/scripts/idle_power.py split --vcd $(POWER_DIR)/window.vcd --netlist $(POWER_DIR)/fdxec.v \
	    --log $(POWER_DIR)/netlist.log --reference $(POWER_DIR)/rtl.log --out-dir $(POWER_DIR)
	$(call power_window,full)
	$(call power_window,idle)
	$(PYTHON) $(CHECKS_ROOT)/scripts/idle_power.py ratio --full $(POWER_DIR)/full.rpt --idle $(POWER_DIR)/idle.rpt \
	    $(POWER_LIMIT)

# The windows' reports swapped must go over the limit, a cut report must fail
# as unparsed, a missing one as missing, and a dump that stops short of the
# windows must fail the split.
POWER_FAULT := $(CHECKS_BUILD)/power_fault

check-idle-power-fault:
	@$(call need,$(POWER_DIR)/full.rpt,check-idle-power-fault (run check-idle-power first))
	@$(call need,$(POWER_DIR)/idle.rpt,check-idle-power-fault (run check-idle-power first))
	@$(call need,$(POWER_DIR)/window.vcd,check-idle-power-fault (run check-idle-power first))
	rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)
	head -n 2000000 $(POWER_DIR)/window.vcd > $(POWER_FAULT)/short.vcd
	$(PYTHON) $(CHECKS_ROOT)/scripts/idle_power.py split --vcd $(POWER_FAULT)/short.vcd \
	    --netlist $(POWER_DIR)/fdxec.v --log $(POWER_DIR)/netlist.log --reference $(POWER_DIR)/rtl.log \
	    --out-dir $(POWER_FAULT) > $(POWER_FAULT)/short.txt; status=$$?; cat $(POWER_FAULT)/short.txt; \
	    test $$status -eq 1
	grep -q "^idle_power: FAIL the dump ends at .* before the end of the full window" $(POWER_FAULT)/short.txt
	$(PYTHON) $(CHECKS_ROOT)/scripts/idle_power.py ratio --full $(POWER_DIR)/idle.rpt --idle $(POWER_DIR)/full.rpt \
	    > $(POWER_FAULT)/swapped.txt; status=$$?; cat $(POWER_FAULT)/swapped.txt; test $$status -eq 1
	grep -q "^idle_power: FAIL idle power is .* over the limit" $(POWER_FAULT)/swapped.txt
	$(PYTHON) $(CHECKS_ROOT)/scripts/idle_power.py ratio --full $(POWER_DIR)/full.rpt --idle $(POWER_DIR)/idle.rpt \
	    --full-limit-mw 1.0 > $(POWER_FAULT)/full_limit.txt; status=$$?; cat $(POWER_FAULT)/full_limit.txt; \
	    test $$status -eq 1
	grep -q "^idle_power: FAIL cell power at full load is .* over the limit of 1 mW" $(POWER_FAULT)/full_limit.txt
	grep -v "^Total" $(POWER_DIR)/idle.rpt > $(POWER_FAULT)/cut.rpt
	$(PYTHON) $(CHECKS_ROOT)/scripts/idle_power.py ratio --full $(POWER_DIR)/full.rpt --idle $(POWER_FAULT)/cut.rpt; \
	    test $$? -eq 1
	$(PYTHON) $(CHECKS_ROOT)/scripts/idle_power.py ratio --full $(POWER_DIR)/full.rpt \
	    --idle $(POWER_FAULT)/no_such.rpt; test $$? -eq 2
	@echo "check-idle-power-fault: the check failed on every bad input, as it must"

# ------------------------------------------------------------------------------
# Power by group and SRAM enable duty
# ------------------------------------------------------------------------------

# Reads the netlist copy and the window dumps of check-idle-power; run that first.
BREAKDOWN_DIR  := $(CHECKS_BUILD)/power_breakdown
BREAKDOWN_LIBS := $(BREAKDOWN_DIR)/lib
BREAKDOWN_RUNS := full_SS idle_SS full_TT
KIT_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# $(1) window, $(2) corner, $(3) outputs, $(4) register library folder
define breakdown_sta
	FDXEC_NETLIST=$(POWER_DIR)/fdxec.v FDXEC_VCD=$(1) FDXEC_SCOPE=fdxec_power_top/bench/dut \
	    FDXEC_SDC=$(CHECKS_ROOT)/constraints/fdxec_func.sdc FDXEC_CORE_PERIOD=$(POWER_PS) FDXEC_SPEF=$(POWER_SPEF) FDXEC_CORNER=$(2) \
	    FDXEC_SEQ_DIR=$(4) FDXEC_REPORT=$(3).rpt FDXEC_INSTANCES=$(3).tsv FLOW_HOME=$(FLOW_HOME) \
	    $(STA) -no_init -exit $(CHECKS_ROOT)/scripts/power_breakdown.tcl > $(3).log 2>&1
endef

# $(1) window, $(2) corner. Each window is timed twice, the second time with
# register libraries that lack the CLK pins' internal power, which sta does
# not report by pin.
define breakdown_rules
$(BREAKDOWN_DIR)/$(1)_$(2).tsv: $(POWER_DIR)/$(1).vcd $(CHECKS_ROOT)/scripts/power_breakdown.tcl
	mkdir -p $(BREAKDOWN_DIR)
	$$(call breakdown_sta,$(POWER_DIR)/$(1).vcd,$(2),$(BREAKDOWN_DIR)/$(1)_$(2),) \
	    || { tail -20 $(BREAKDOWN_DIR)/$(1)_$(2).log; exit 1; }
	! grep -E "^(Error|Warning 14[5-9][0-9])" $(BREAKDOWN_DIR)/$(1)_$(2).log

$(BREAKDOWN_DIR)/$(1)_$(2)_base.tsv: $(POWER_DIR)/$(1).vcd $(CHECKS_ROOT)/scripts/power_breakdown.tcl \
        $(BREAKDOWN_LIBS)/$(2).done
	$$(call breakdown_sta,$(POWER_DIR)/$(1).vcd,$(2),$(BREAKDOWN_DIR)/$(1)_$(2)_base,$(BREAKDOWN_LIBS)) \
	    || { tail -20 $(BREAKDOWN_DIR)/$(1)_$(2)_base.log; exit 1; }
	! grep -E "^(Error|Warning 14[5-9][0-9])" $(BREAKDOWN_DIR)/$(1)_$(2)_base.log

$(BREAKDOWN_DIR)/$(1)_$(2).csv: $(BREAKDOWN_DIR)/$(1)_$(2).tsv $(BREAKDOWN_DIR)/$(1)_$(2)_base.tsv \
        $(CHECKS_ROOT)/scripts/power_breakdown.py
	$(PYTHON) $(CHECKS_ROOT)/scripts/power_breakdown.py groups --netlist $(POWER_DIR)/fdxec.v \
	    --instances $(BREAKDOWN_DIR)/$(1)_$(2).tsv --base $(BREAKDOWN_DIR)/$(1)_$(2)_base.tsv \
	    --report $(BREAKDOWN_DIR)/$(1)_$(2).rpt --out $$@.tmp > $(BREAKDOWN_DIR)/$(1)_$(2).txt; \
	    status=$$$$?; cat $(BREAKDOWN_DIR)/$(1)_$(2).txt; test $$$$status -eq 0
	mv $$@.tmp $$@
endef
$(foreach run,$(BREAKDOWN_RUNS),$(eval $(call breakdown_rules,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

$(BREAKDOWN_LIBS)/%.done: $(CHECKS_ROOT)/scripts/power_breakdown.py
	mkdir -p $(BREAKDOWN_LIBS)
	for vt in RVT LVT SLVT; do \
	    $(PYTHON) $(CHECKS_ROOT)/scripts/power_breakdown.py strip-clock \
	        --lib $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$${vt}_$*_nldm_220123.lib \
	        --out $(BREAKDOWN_LIBS)/asap7sc7p5t_SEQ_$${vt}_$*_nldm_220123.lib || exit 1; \
	done
	touch $@

$(POWER_DIR)/full.vcd $(POWER_DIR)/idle.vcd:
	@echo "$@ is missing: run check-idle-power first"; exit 2

# TT runs on the full-load window, since the dump holds no other part of the
# workload.
power-breakdown: $(foreach run,$(BREAKDOWN_RUNS),$(BREAKDOWN_DIR)/$(run).csv)
	$(PYTHON) $(CHECKS_ROOT)/scripts/power_breakdown.py table --out $(BREAKDOWN_DIR)/power_breakdown.rst \
	    --csv "full-load window, SS=$(BREAKDOWN_DIR)/full_SS.csv" --csv "idle window, SS=$(BREAKDOWN_DIR)/idle_SS.csv" \
	    --csv "full-load window, TT=$(BREAKDOWN_DIR)/full_TT.csv"
	$(PYTHON) $(CHECKS_ROOT)/scripts/power_breakdown.py sram-duty --netlist $(POWER_DIR)/fdxec.v \
	    --vcd full=$(POWER_DIR)/full.vcd --vcd idle=$(POWER_DIR)/idle.vcd \
	    --out $(BREAKDOWN_DIR)/sram_duty.csv --rst $(BREAKDOWN_DIR)/sram_duty.rst

# One SRAM's power doubled must break the sum, a clock buffer that differs
# between the two runs of a window must fail, a report without its total
# must fail, and so must a missing dump, a dump cut in its header or in its
# window, and a library without register clock pins.
BREAKDOWN_FAULT := $(CHECKS_BUILD)/power_breakdown_fault

power-breakdown-fault:
	@$(call need,$(BREAKDOWN_DIR)/full_SS.tsv,power-breakdown-fault (run power-breakdown first))
	@$(call need,$(BREAKDOWN_DIR)/full_SS_base.tsv,power-breakdown-fault (run power-breakdown first))
	@$(call need,$(POWER_DIR)/full.vcd,power-breakdown-fault (run check-idle-power first))
	rm -rf $(BREAKDOWN_FAULT) && mkdir -p $(BREAKDOWN_FAULT)
	awk -F '\t' -v OFS='\t' '!done && $$2 ~ /^fakeram/ { $$3 *= 2; $$4 *= 2; $$5 *= 2; $$6 *= 2; done = 1 } 1' \
	    $(BREAKDOWN_DIR)/full_SS.tsv > $(BREAKDOWN_FAULT)/doubled.tsv
	! cmp -s $(BREAKDOWN_DIR)/full_SS.tsv $(BREAKDOWN_FAULT)/doubled.tsv
	$(PYTHON) $(CHECKS_ROOT)/scripts/power_breakdown.py groups --netlist $(POWER_DIR)/fdxec.v \
	    --instances $(BREAKDOWN_FAULT)/doubled.tsv --report $(BREAKDOWN_DIR)/full_SS.rpt \
	    --out $(BREAKDOWN_FAULT)/doubled.csv > $(BREAKDOWN_FAULT)/doubled.txt; status=$$?; \
	    cat $(BREAKDOWN_FAULT)/doubled.txt; test $$status -eq 1
	grep -q "^power_breakdown: FAIL the groups' internal power .* differs from the report's" \
	    $(BREAKDOWN_FAULT)/doubled.txt
	awk -F '\t' -v OFS='\t' '!done && $$1 ~ /^clkbuf_/ { $$3 *= 1.01; done = 1 } 1' \
	    $(BREAKDOWN_DIR)/full_SS_base.tsv > $(BREAKDOWN_FAULT)/base.tsv
	$(PYTHON) $(CHECKS_ROOT)/scripts/power_breakdown.py groups --netlist $(POWER_DIR)/fdxec.v \
	    --instances $(BREAKDOWN_DIR)/full_SS.tsv --base $(BREAKDOWN_FAULT)/base.tsv \
	    --report $(BREAKDOWN_DIR)/full_SS.rpt --out $(BREAKDOWN_FAULT)/base.csv > $(BREAKDOWN_FAULT)/base.txt; \
	    status=$$?; cat $(BREAKDOWN_FAULT)/base.txt; test $$status -eq 1
	grep -q "^power_breakdown: FAIL clkbuf_.* changes without clock-pin power, but is no register" \
	    $(BREAKDOWN_FAULT)/base.txt
	grep -v "^Total" $(BREAKDOWN_DIR)/full_SS.rpt > $(BREAKDOWN_FAULT)/cut.rpt
	$(PYTHON) $(CHECKS_ROOT)/scripts/power_breakdown.py groups --netlist $(POWER_DIR)/fdxec.v \
	    --instances $(BREAKDOWN_DIR)/full_SS.tsv --report $(BREAKDOWN_FAULT)/cut.rpt \
	    --out $(BREAKDOWN_FAULT)/cut.csv > $(BREAKDOWN_FAULT)/cut.txt; status=$$?; \
	    cat $(BREAKDOWN_FAULT)/cut.txt; test $$status -eq 1
	grep -q "^power_breakdown: FAIL .*cut.rpt has no Total row" $(BREAKDOWN_FAULT)/cut.txt
	$(call breakdown_sta,$(BREAKDOWN_FAULT)/no_such.vcd,SS,$(BREAKDOWN_FAULT)/missing,); \
	    status=$$?; cat $(BREAKDOWN_FAULT)/missing.log; test $$status -eq 2
	head -n 1000 $(POWER_DIR)/full.vcd > $(BREAKDOWN_FAULT)/header.vcd
	$(PYTHON) $(CHECKS_ROOT)/scripts/power_breakdown.py sram-duty --netlist $(POWER_DIR)/fdxec.v \
	    --vcd full=$(BREAKDOWN_FAULT)/header.vcd --out $(BREAKDOWN_FAULT)/duty.csv > $(BREAKDOWN_FAULT)/header.txt; \
	    status=$$?; cat $(BREAKDOWN_FAULT)/header.txt; test $$status -eq 1
	head -n 10000000 $(POWER_DIR)/full.vcd > $(BREAKDOWN_FAULT)/short.vcd
	$(PYTHON) $(CHECKS_ROOT)/scripts/power_breakdown.py sram-duty --netlist $(POWER_DIR)/fdxec.v \
	    --vcd full=$(BREAKDOWN_FAULT)/short.vcd --out $(BREAKDOWN_FAULT)/duty.csv > $(BREAKDOWN_FAULT)/short.txt; \
	    status=$$?; cat $(BREAKDOWN_FAULT)/short.txt; test $$status -eq 1
	grep -q "^power_breakdown: FAIL .* sees [0-9]* clock edges in the full window, not 1200" $(BREAKDOWN_FAULT)/short.txt
	$(PYTHON) $(CHECKS_ROOT)/scripts/power_breakdown.py sram-duty --netlist $(POWER_DIR)/fdxec.v \
	    --vcd full=$(BREAKDOWN_FAULT)/no_such.vcd --out $(BREAKDOWN_FAULT)/duty.csv; test $$? -eq 2
	$(PYTHON) $(CHECKS_ROOT)/scripts/power_breakdown.py strip-clock --lib $(KIT_LIB_DIR)/fakeram7_2048x39.lib \
	    --out $(BREAKDOWN_FAULT)/sram.lib > $(BREAKDOWN_FAULT)/strip.txt; status=$$?; \
	    cat $(BREAKDOWN_FAULT)/strip.txt; test $$status -eq 1
	@echo "power-breakdown-fault: the breakdown failed on every bad input, as it must"

# ------------------------------------------------------------------------------
# Pipeline clock gates
# ------------------------------------------------------------------------------

GATING_DIR  := $(CHECKS_BUILD)/gating
GATING_TB   := $(CHECKS_ROOT)/tb/fdxec_gating_tb.sv
GATING_RUNS := random stall_read eq_backpressure slips

# $(1) folder, $(2) design sources, $(3) testbench run
define gating_run
	$(SIM) --top fdxec_gating_tb $(2) $(SIM_RTL) $(CHECKS_ROOT)/tb/fdxec_tb.sv $(GATING_TB) \
	    +test=$(3) +period_ns=0.889 > $(1)/$(3).log 2>&1; \
	    $(PYTHON) $(CHECKS_ROOT)/scripts/gating_check.py --log $(1)/$(3).log --status $$?
endef

check-gating:
	mkdir -p $(GATING_DIR)
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/reset_x_check.py files --design design.json --out $(GATING_DIR)/files.f
	status=0; for run in $(GATING_RUNS); do \
	    ($(call gating_run,$(GATING_DIR),-f $(GATING_DIR)/files.f,$$run)) || status=1; \
	done; exit $$status

# A copy of the RTL with the rotator's stage 5 gate held open on bubbles
# must fail, and so must a log cut before the gate lines and a missing log.
GATING_FAULT := $(CHECKS_BUILD)/gating_fault

check-gating-fault:
	rm -rf $(GATING_FAULT) && mkdir -p $(GATING_FAULT)/rtl
	cp $(CHECKS_ROOT)/rtl/*.sv $(GATING_FAULT)/rtl/
	sed -i '/u_s5_gate (/,/enable/s/(advance & valid\[4\])/(advance)/' $(GATING_FAULT)/rtl/fdxec_rotator.sv
	! cmp -s $(CHECKS_ROOT)/rtl/fdxec_rotator.sv $(GATING_FAULT)/rtl/fdxec_rotator.sv
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/reset_x_check.py files --design design.json --root $(GATING_FAULT) \
	    --out $(GATING_FAULT)/files.f
	($(call gating_run,$(GATING_FAULT),-f $(GATING_FAULT)/files.f,random)) > $(GATING_FAULT)/verdict.txt; \
	    status=$$?; cat $(GATING_FAULT)/verdict.txt; test $$status -eq 1
	grep -q "^FAIL  u_rotator.u_s5_gate (stage 5): 1 gated edges in core cycle" $(GATING_FAULT)/verdict.txt
	head -n 20 $(GATING_FAULT)/random.log > $(GATING_FAULT)/cut.log
	$(PYTHON) $(CHECKS_ROOT)/scripts/gating_check.py --log $(GATING_FAULT)/cut.log --status 0; test $$? -eq 1
	$(PYTHON) $(CHECKS_ROOT)/scripts/gating_check.py --log $(GATING_FAULT)/no_such.log --status 0; test $$? -eq 2
	@echo "check-gating-fault: the check failed on every bad input, as it must"

# ------------------------------------------------------------------------------
# Testbench from random register values
# ------------------------------------------------------------------------------

# Start seeds and runs of the main testbench. The workload and reset_core
# runs take about two minutes each from a random start, so they are left to
# BENCH_RANDOM_RUNS="$(BENCH_RANDOM_ALL)".
BENCH_RANDOM_DIR   := $(CHECKS_BUILD)/bench_random
BENCH_RANDOM_SEEDS ?= 1 2 3
BENCH_RANDOM_RUNS  ?= eq_backpressure stall_read reset_apb sideband slips pe_hold saturation memory random
BENCH_RANDOM_ALL   := workload reset_core eq_backpressure stall_read reset_apb sideband slips pe_hold saturation \
                      memory random
BENCH_RANDOM_JOBS  ?= $(CHECKS_THREADS)
BENCH_RANDOM_LIMIT ?= 600
BENCH_RANDOM_OUT   ?= $(BENCH_RANDOM_DIR)
BENCH_RANDOM_LOGS   = $(foreach seed,$(BENCH_RANDOM_SEEDS),\
                      $(patsubst %,$(BENCH_RANDOM_OUT)/%_start$(seed).log,$(BENCH_RANDOM_RUNS)))

# Every register and memory below fdxec starts two-state from the seed's
# random values, while the testbench stays four-state. One thread a run,
# since the runs go side by side.
$(BENCH_RANDOM_OUT)/%.log:
	start=$$(date +%s); \
	cd $(CHECKS_ROOT) && timeout $(BENCH_RANDOM_LIMIT) $(POPPY) sim --timescale 1ns/1ps --threads 1 --top fdxec_tb \
	    -f $(BENCH_RANDOM_OUT)/files.f $(SIM_RTL) $(BENCH_TB) \
	    --two-state=random:$(word 2,$(subst _start, ,$*)) --two-state-module fdxec \
	    +test=$(word 1,$(subst _start, ,$*)) > $@.tmp 2>&1; \
	echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $@.tmp; mv $@.tmp $@

bench-random-runs: $(BENCH_RANDOM_LOGS)

# $(1) folder, $(2) runs. A run passes on exit 0 with BENCH PASS as its last
# line and no ERROR line. A failed assertion still ends in BENCH PASS, with
# exit 1, and the testbench's own errors print ERROR and leave exit 0.
define bench_random_verdict
status=0; passed=0; count=0; \
	for log in $(foreach seed,$(BENCH_RANDOM_SEEDS),$(patsubst %,$(1)/%_start$(seed).log,$(2))); do \
	    count=$$((count + 1)); name=$$(basename $$log .log); \
	    if [ ! -r $$log ]; then echo "FAIL  $$name: no log"; status=1; continue; fi; \
	    last=$$(grep -v '^exit ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	    if tail -n 1 $$log | grep -q '^exit 0 ' && [ "$$last" = "BENCH PASS" ] \
	        && ! grep -q -e '^ERROR' -e 'BENCH FAIL' $$log; then \
	        echo "PASS  $$name: $$(tail -n 1 $$log)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$name: $$(tail -n 1 $$log), last line: $$last"; grep -m 3 '^ERROR' $$log; status=1; \
	    fi; \
	done; \
	echo "bench-random: $$passed of $$count runs passed"; exit $$status
endef

bench-random:
	rm -rf $(BENCH_RANDOM_DIR) && mkdir -p $(BENCH_RANDOM_DIR)
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/reset_x_check.py files --design design.json --out $(BENCH_RANDOM_DIR)/files.f
	$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/tools/checks.mk -j $(BENCH_RANDOM_JOBS) bench-random-runs \
	    BENCH_RANDOM_OUT=$(BENCH_RANDOM_DIR) BENCH_RANDOM_SEEDS="$(BENCH_RANDOM_SEEDS)" \
	    BENCH_RANDOM_RUNS="$(BENCH_RANDOM_RUNS)"
	@$(call bench_random_verdict,$(BENCH_RANDOM_DIR),$(BENCH_RANDOM_RUNS))

# A copy of the RTL whose two field unit checks read rst_n through disable
# iff again, as before the fix of their first-edge failure, must fail from
# start seed 1, and every error must be one of those checks.
BENCH_RANDOM_FAULT     := $(CHECKS_BUILD)/bench_random_fault
BENCH_RANDOM_FAULT_RUN := pe_hold

bench-random-fault:
	rm -rf $(BENCH_RANDOM_FAULT) && mkdir -p $(BENCH_RANDOM_FAULT)/rtl
	cp $(CHECKS_ROOT)/rtl/*.sv $(BENCH_RANDOM_FAULT)/rtl/
	sed -i -e 's/(rst_n && reset_seen && advance)/disable iff (!rst_n) advance/' \
	    -e 's/(rst_n && reset_seen && acc_own && !stall)/disable iff (!rst_n) (acc_own \&\& !stall)/' \
	    $(BENCH_RANDOM_FAULT)/rtl/fdxec_field.sv
	test $$(grep -c 'assert property (@(posedge clk) disable iff (!rst_n)' $(BENCH_RANDOM_FAULT)/rtl/fdxec_field.sv) -eq 2
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/reset_x_check.py files --design design.json --root $(BENCH_RANDOM_FAULT) \
	    --out $(BENCH_RANDOM_FAULT)/files.f
	$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/tools/checks.mk -j $(BENCH_RANDOM_JOBS) bench-random-runs \
	    BENCH_RANDOM_OUT=$(BENCH_RANDOM_FAULT) BENCH_RANDOM_SEEDS="$(BENCH_RANDOM_SEEDS)" \
	    BENCH_RANDOM_RUNS=$(BENCH_RANDOM_FAULT_RUN)
	($(call bench_random_verdict,$(BENCH_RANDOM_FAULT),$(BENCH_RANDOM_FAULT_RUN))) > $(BENCH_RANDOM_FAULT)/verdict.txt; \
	    status=$$?; cat $(BENCH_RANDOM_FAULT)/verdict.txt; test $$status -eq 1
	grep -q "^FAIL  $(BENCH_RANDOM_FAULT_RUN)_start1: exit 1 " $(BENCH_RANDOM_FAULT)/verdict.txt
	grep -h "^ERROR" $(BENCH_RANDOM_FAULT)/*.log > $(BENCH_RANDOM_FAULT)/errors.txt
	grep -q "fdxec_field.sv:[0-9]*: \[ProcAssertFail\] concurrent assertion failed" $(BENCH_RANDOM_FAULT)/errors.txt
	! grep -v "fdxec_field.sv:[0-9]*: \[ProcAssertFail\] concurrent assertion failed" $(BENCH_RANDOM_FAULT)/errors.txt
	@echo "bench-random-fault: the runs failed on the old field unit checks alone, as they must"
