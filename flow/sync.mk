# ------------------------------------------------------------------------------
# sync.mk
# Synchronizer stage report at both grades
# ------------------------------------------------------------------------------

SYNC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: sync-report sync-report-fault

# SYNC_BUILD points the report at another build's flow folder, such as a
# release's; SYNC_DEF reads a DEF in place of the database.
SYNC_BUILD     ?= $(SYNC_ROOT)/build/flow
SYNC_DB        ?= $(SYNC_BUILD)/eco/fdxec_final.odb
SYNC_DEF       ?=
SYNC_SPEF      ?= $(SYNC_BUILD)/eco/fdxec.spef
SYNC_SDC       ?= $(SYNC_ROOT)/constraints/fdxec_func.sdc
SYNC_FAULT_DEF ?= $(SYNC_BUILD)/fdxec_final.def
SYNC_DIR       ?= $(SYNC_ROOT)/build/flow/sync
SYNC_THREADS   ?= 4

SYNC_LAYOUT = $(if $(SYNC_DEF),FDXEC_DEF=$(SYNC_DEF),FDXEC_DB=$(SYNC_DB))

# $(1) layout, $(2) SDC, $(3) name of the outputs; the 1.25 GHz grade keeps
# the SDC's own period
define sync_run
	env -u FDXEC_CORE_PERIOD $(if $(filter 1125%,$(3)),FDXEC_CORE_PERIOD=889) FLOW_HOME=$(FLOW_HOME) \
	    $(1) FDXEC_SDC=$(2) FDXEC_SPEF=$(SYNC_SPEF) FDXEC_REPORT=$(SYNC_DIR)/$(3).rst \
	    $(PNR_EXE) -threads $(SYNC_THREADS) -exit $(SYNC_ROOT)/flow/sync_report.tcl > $(SYNC_DIR)/$(3).log 2>&1
endef

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

sync-report:
	mkdir -p $(SYNC_DIR)
	$(call sync_run,$(SYNC_LAYOUT),$(SYNC_SDC),1250) || { tail -5 $(SYNC_DIR)/1250.log; exit 1; }
	$(call sync_run,$(SYNC_LAYOUT),$(SYNC_SDC),1125) || { tail -5 $(SYNC_DIR)/1125.log; exit 1; }
	for grade in 1250 1125; do echo "grade $$grade:"; grep "^sync_report:" $(SYNC_DIR)/$$grade.log; done

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The report must fail on a missing layout, on DEF copies in which the core
# reset synchronizer lost its second stage, a status stage was renamed, or
# two status bits swapped their second stages' D, and on an SDC that leaves
# the request synchronizer's stages untimed. Each fails before its table.
SYNC_FAULT := $(SYNC_DIR)/fault

sync-report-fault:
	rm -rf $(SYNC_FAULT) && mkdir -p $(SYNC_FAULT)
	$(call sync_run,FDXEC_DB=$(SYNC_FAULT)/no_such.odb,$(SYNC_SDC),fault/missing); test $$? -eq 2
	grep -q "^sync_report: missing input .*no_such.odb" $(SYNC_FAULT)/missing.log
	sed 's/u_core_reset_sync\.rst_n\$$_DFF_P_/u_core_reset_sync_rst_n$$_DFF_P_/g' \
	    $(SYNC_FAULT_DEF) > $(SYNC_FAULT)/lost.def
	sed 's/u_apb\.u_status_sync\.meta\\\[1\\\]/u_apb.u_status_sync.meta_copy\\[1\\]/g' \
	    $(SYNC_FAULT_DEF) > $(SYNC_FAULT)/renamed.def
	perl -pe 's/\( u_apb\.u_status_sync\.sync_out\\\[([01])\\\]\$$_DFF_P_ D \)/"( u_apb.u_status_sync.sync_out\\[" . (1 - $$1) . "\\]\$$_DFF_P_ D )"/e' \
	    $(SYNC_FAULT_DEF) > $(SYNC_FAULT)/swapped.def
	for bad in lost renamed swapped; do \
	    ! cmp -s $(SYNC_FAULT_DEF) $(SYNC_FAULT)/$$bad.def || exit 1; \
	    $(call sync_run,FDXEC_DEF=$(SYNC_FAULT)/$$bad.def,$(SYNC_SDC),fault/$$bad); \
	    status=$$?; grep "^sync_report: FAIL" $(SYNC_FAULT)/$$bad.log; \
	    test $$status -eq 1 || exit 1; test ! -e $(SYNC_FAULT)/$$bad.rst || exit 1; \
	done
	grep -q "^sync_report: FAIL u_core_reset_sync has no stage rst_n$$" $(SYNC_FAULT)/lost.log
	grep -qF 'sync_report: FAIL u_apb.u_status_sync has a register meta_copy[1]$$_DFF_P_ that is no stage' \
	    $(SYNC_FAULT)/renamed.log
	grep -qF 'sync_report: FAIL u_apb.u_status_sync sync_out[0] D is fed by u_apb.u_status_sync.meta[1]$$_DFF_P_, not u_apb.u_status_sync.meta[0]$$_DFF_P_' \
	    $(SYNC_FAULT)/swapped.log
	cp $(SYNC_SDC) $(SYNC_FAULT)/untimed.sdc
	echo 'set_false_path -to [get_pins -of_objects [get_cells u_apb.u_request_sync.sync_out*] -filter "lib_pin_name==D"]' \
	    >> $(SYNC_FAULT)/untimed.sdc
	$(call sync_run,$(SYNC_LAYOUT),$(SYNC_FAULT)/untimed.sdc,fault/untimed); test $$? -eq 1
	grep -q "^sync_report: FAIL no constrained path from u_apb.u_request_sync.meta.*/CLK to u_apb.u_request_sync.sync_out.*/D$$" \
	    $(SYNC_FAULT)/untimed.log
	test ! -e $(SYNC_FAULT)/untimed.rst
	@echo "sync-report-fault: the report failed on every bad input, as it must"
