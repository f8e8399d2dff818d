# ------------------------------------------------------------------------------
# strip.mk
# Through-bus first stage slack at both grades
# ------------------------------------------------------------------------------

STRIP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: strip-report strip-report-fault

# STRIP_BUILD points the report at another build's flow folder, such as a
# release's. STRIP_DEF reads a DEF in place of the database, and with it
# STRIP_EXE can name OpenROAD, which cannot read the router's database.
# Port paths should be read from OpenROAD on the DEF, because the router's
# timer picks another register for the port delays to count from. On
# release 1.3's layout (run r22) the router read FF hold into
# u_thru.first_data[128] at 4.8 ps and scan_out[3] setup at 205.5 ps, where
# sign-off read 3.5 and 240.4 ps. OpenROAD read sign-off's figures to 0.1 ps,
# in about seven minutes for the four sessions against ten seconds.
STRIP_BUILD     ?= $(STRIP_ROOT)/build/flow
STRIP_DB        ?= $(STRIP_BUILD)/eco/fdxec_final.odb
STRIP_DEF       ?=
STRIP_SPEF_SLOW ?= $(STRIP_BUILD)/eco/fdxec.spef
STRIP_SPEF_FAST ?= $(STRIP_SPEF_SLOW)
STRIP_SDC       ?= $(STRIP_ROOT)/constraints/fdxec_func.sdc
STRIP_DIR       ?= $(STRIP_ROOT)/build/flow/strip
STRIP_EXE       ?= $(PNR_EXE)
STRIP_THREADS   ?= 4

STRIP_LAYOUT = $(if $(STRIP_DEF),FDXEC_DEF=$(STRIP_DEF),FDXEC_DB=$(STRIP_DB))

# $(1) layout, $(2) SDC, $(3) grade, $(4) corner, $(5) folder of the outputs;
# the 1.25 GHz grade keeps the SDC's own period
define strip_run
	env -u FDXEC_CORE_PERIOD $(if $(filter 1125,$(3)),FDXEC_CORE_PERIOD=889) FLOW_HOME=$(FLOW_HOME) \
	    $(1) FDXEC_SDC=$(2) FDXEC_CORNERS=$(4) FDXEC_SPEF=$(STRIP_SPEF_$(if $(filter fast,$(4)),FAST,SLOW)) \
	    FDXEC_REPORT=$(5)/$(3)_$(4).txt \
	    $(STRIP_EXE) -threads $(STRIP_THREADS) -exit $(STRIP_ROOT)/flow/strip_report.tcl > $(5)/$(3)_$(4).log 2>&1
endef

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

strip-report:
	rm -f $(STRIP_DIR)/strip.rst && mkdir -p $(STRIP_DIR)
	$(call strip_run,$(STRIP_LAYOUT),$(STRIP_SDC),1250,slow,$(STRIP_DIR)) || { tail -5 $(STRIP_DIR)/1250_slow.log; exit 1; }
	$(call strip_run,$(STRIP_LAYOUT),$(STRIP_SDC),1250,fast,$(STRIP_DIR)) || { tail -5 $(STRIP_DIR)/1250_fast.log; exit 1; }
	$(call strip_run,$(STRIP_LAYOUT),$(STRIP_SDC),1125,slow,$(STRIP_DIR)) || { tail -5 $(STRIP_DIR)/1125_slow.log; exit 1; }
	$(call strip_run,$(STRIP_LAYOUT),$(STRIP_SDC),1125,fast,$(STRIP_DIR)) || { tail -5 $(STRIP_DIR)/1125_fast.log; exit 1; }
	python3 $(STRIP_ROOT)/flow/strip_table.py $(STRIP_DIR) --out $(STRIP_DIR)/strip.rst \
	    --design $(notdir $(or $(STRIP_DEF),$(STRIP_DB))) \
	    --timer '$(if $(filter $(PNR_EXE),$(STRIP_EXE)),the router,$(notdir $(STRIP_EXE)))'

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The report must fail on a missing database, on an SDC that leaves one
# bit's port path into the first stage untimed, and on one that leaves one
# bus bit untimed for hold, and the table on a folder without the figures
# of every session. Each fails before its output is written.
STRIP_FAULT := $(STRIP_DIR)/fault

strip-report-fault:
	rm -rf $(STRIP_FAULT) && mkdir -p $(STRIP_FAULT)
	$(call strip_run,FDXEC_DB=$(STRIP_FAULT)/no_such.odb,$(STRIP_SDC),1250,slow,$(STRIP_FAULT)); test $$? -eq 2
	grep -q "^strip_report: missing input .*no_such.odb" $(STRIP_FAULT)/1250_slow.log
	cp $(STRIP_SDC) $(STRIP_FAULT)/untimed_in.sdc
	echo 'set_false_path -from [get_ports {dsb_s_data[5]}]' >> $(STRIP_FAULT)/untimed_in.sdc
	$(call strip_run,$(STRIP_LAYOUT),$(STRIP_FAULT)/untimed_in.sdc,1125,slow,$(STRIP_FAULT)); test $$? -eq 1
	grep -qF 'strip_report: FAIL no constrained setup path from dsb_s_data to u_thru.first_data[5]$$_DFF_P_/D' \
	    $(STRIP_FAULT)/1125_slow.log
	test ! -e $(STRIP_FAULT)/1125_slow.txt
	cp $(STRIP_SDC) $(STRIP_FAULT)/untimed_out.sdc
	echo 'set_false_path -hold -to [get_pins {u_thru.n_data[7]$$_DFF_P_/D}]' >> $(STRIP_FAULT)/untimed_out.sdc
	$(call strip_run,$(STRIP_LAYOUT),$(STRIP_FAULT)/untimed_out.sdc,1250,fast,$(STRIP_FAULT)); test $$? -eq 1
	grep -qF 'strip_report: FAIL no constrained hold path from the first stage to u_thru.n_data[7]$$_DFF_P_/D' \
	    $(STRIP_FAULT)/1250_fast.log
	test ! -e $(STRIP_FAULT)/1250_fast.txt
	python3 $(STRIP_ROOT)/flow/strip_table.py $(STRIP_FAULT) --out $(STRIP_FAULT)/strip.rst \
	    --design none --timer none > $(STRIP_FAULT)/table.log; test $$? -eq 1
	grep -q "^strip_table: FAIL no session figures .*1250_slow.txt" $(STRIP_FAULT)/table.log
	test ! -e $(STRIP_FAULT)/strip.rst
	@echo "strip-report-fault: the report failed on every bad input, as it must"
