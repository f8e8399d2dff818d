# ------------------------------------------------------------------------------
# flow.mk
# Make rules from RTL to the routed block, views and sign-off
# ------------------------------------------------------------------------------

# make -f flow/flow.mk place           synthesis, floorplan and placement, with checks
# make -f flow/flow.mk cts             clock tree and repair at SS and FF
# make -f flow/flow.mk route           global and detailed routing, fill cells and the GDS
# make -f flow/flow.mk eco             last timing fixes on the routed block, final DEF and GDS
# make -f flow/flow.mk views           hand-off views of the final block
# make -f flow/flow.mk views-update    copy the committed views and tables into the tree
# make -f flow/flow.mk views-readback  hand-off SDC, netlist and SPEF timed in sta, against sign-off
# make -f flow/flow.mk signoff-run     the whole sign-off of the final block
# make -f flow/flow.mk timing          setup and hold of every stage, both modes, SS and FF
# make -f flow/flow.mk clock-report    insertion delay and skew at the port registers
# make -f flow/flow.mk clock-gates     clock gates by clock, with their flops
# make -f flow/flow.mk sram-enable-report  stall copies to the SRAM pins at SS
# make -f flow/flow.mk image           pictures of the placed and the routed layout
# make -f flow/flow.mk cell-growth     synthesized against routed cells by kind
# make -f flow/flow.mk signoff-ir      power and static drop of the final block
# make -f flow/flow.mk ir-map          drop map and drop split from the drop analysis

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_ROOT)/tools/tools.mk

FLOW_BUILD   := $(FLOW_ROOT)/build/flow
FLOW_WORK    := $(FLOW_BUILD)/orfs
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fdxec/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/fdxec/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/fdxec/base
# Runs repeat exactly at one thread count; release 1.2 was laid out at six.
FLOW_CORES   ?= 6
STAMPS       := $(FLOW_BUILD)/stamps

STAMP   = python3 $(FLOW_ROOT)/scripts/stamp.py
SECTION = python3 $(FLOW_ROOT)/flow/config_section.py
# Wall time and peak memory of a stage, appended to stage_times.txt
TIMED   = /usr/bin/time -f "$(1) %e s %M KB" -a -o $(FLOW_BUILD)/stage_times.txt

ROOT_SCRIPTS := $(FLOW_ROOT)/scripts
FUNC_SDC  := $(FLOW_ROOT)/constraints/fdxec_func.sdc
LAYOUT_SDC := $(FLOW_ROOT)/constraints/fdxec_layout.sdc
SHIFT_SDC := $(FLOW_ROOT)/constraints/fdxec_shift.sdc

PLACED_DEF   := $(FLOW_BUILD)/fdxec_placed.def
PLACED_IMAGE := $(FLOW_BUILD)/fdxec_placed.png
ROUTED_IMAGE := $(FLOW_BUILD)/fdxec_routed.png

# Stages from the floorplan on; the netlist and SDC are copied in by hand so
# that the stock synthesis step is never run.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
    FDXEC_NETLIST=$(SYNTH_NETLIST) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# One session of the router on a script of the project, pinned to the cores
PNR_RUN = env FLOW_HOME=$(FLOW_HOME) PNR_HOOKS=$(PNR_HOOKS) $(PNR_EXE) -threads $(FLOW_CORES) -exit

.PHONY: signoff-1125-run synth floorplan place cts grt route eco views views-update views-readback views-readback-fault \
        pin-order-fault signoff-run signoff-quick timing \
        keepoff-report keepoff-report-fault clock-report clock-report-fault clock-gates clock-gates-fault sram-enable-report sram-enable-report-fault hold-cells hold-cells-fault \
        check-place check-floorplan check-floorplan-fault \
        check-bus early image clean-flow cell-growth cell-growth-fault spare-cells-fault signoff-ir ir-map ir-map-fault FORCE

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, never for a date
# alone: each depends on a stamp that is rewritten only on a new digest.
place_INPUTS := $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl pins.tcl macros.tcl pdn.tcl \
                  scan_swap.tcl scan_stitch.tcl sync_place.tcl scan_tree.tcl bus_place.tcl place_opt.tcl) \
                $(FUNC_SDC) $(LAYOUT_SDC) $(FLOW_ROOT)/flow/spares.tcl $(PNR_HOOKS)
cts_INPUTS   := $(FLOW_ROOT)/flow/gate_clone.tcl $(FLOW_ROOT)/flow/cts.tcl $(FLOW_ROOT)/flow/keepoff.tcl $(FLOW_ROOT)/flow/sram_clock.tcl $(FLOW_ROOT)/flow/spare_clock.tcl $(FLOW_ROOT)/flow/scan_order.tcl \
                $(FLOW_ROOT)/flow/cell_classes.py $(PNR_HOOKS)
route_INPUTS := $(addprefix $(FLOW_ROOT)/flow/,route_pre.tcl route_post.tcl check_bus.py final_rc.tcl floorplan.tcl keepoff.tcl) \
                $(PNR_HOOKS)
eco_INPUTS   := $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/keepoff.tcl $(FLOW_ROOT)/flow/grid_patch.tcl $(FLOW_ROOT)/flow/corner_timing.tcl $(FLOW_ROOT)/flow/vt_recovery.tcl $(FLOW_ROOT)/flow/corners.tcl $(FUNC_SDC) $(LAYOUT_SDC) \
                $(FLOW_ROOT)/flow/handoff_spef.tcl \
                $(FLOW_ROOT)/flow/stream.py $(PNR_HOOKS)
views_INPUTS := $(addprefix $(FLOW_ROOT)/flow/,views.tcl handoff_spef.tcl handoff_sdc.tcl corners.tcl \
                  liberty_arcs.py pin_order.py rst_table.py) $(FUNC_SDC) $(SHIFT_SDC)

# The thread count is an input too, since a run repeats only at its own.
$(STAMPS)/%.stamp: FORCE
	@mkdir -p $(STAMPS)
	@if [ -n "$(filter $*,place cts route)" ]; then \
	    $(SECTION) $* $(FLOW_ROOT)/flow/config.mk > $(STAMPS)/$*.config; \
	else : > $(STAMPS)/$*.config; fi
	@echo "threads $(FLOW_CORES)" >> $(STAMPS)/$*.config
	@$(STAMP) $@ $(STAMPS)/$*.config $($*_INPUTS)

FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(FLOW_BUILD)/cells.txt

$(FLOW_BUILD)/cells.txt: $(SYNTH_NETLIST) $(FLOW_ROOT)/flow/count_cells.py $(FLOW_ROOT)/flow/cell_classes.py
	python3 $(FLOW_ROOT)/flow/count_cells.py $(SYNTH_NETLIST) > $@
	cat $@

# The stock rules take the copy as old (make -o), so a new netlist must also
# remove the stock synthesis result, or placement would keep the old one.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC) $(FUNC_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(STAMPS)/place.stamp
	$(ORFS) clean_floorplan clean_place > /dev/null
	$(call TIMED,place) $(ORFS) place > $(FLOW_BUILD)/place_make.log 2>&1 || (tail -30 $(FLOW_BUILD)/place_make.log; exit 1)

place: $(FLOW_BUILD)/cells.txt check-place

# Placed DEF and timing, failing on unconstrained ends, unmatched constraints,
# illegal macros and open supplies
check-place: $(PLACED_DEF)

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_BUILD) && FDXEC_DB=$(FLOW_RESULTS)/3_place.odb FDXEC_SDC=$(FUNC_SDC) \
	    FDXEC_DEF=$(PLACED_DEF) FDXEC_REPORTS=$(FLOW_BUILD) FDXEC_FLOW=$(FLOW_ROOT)/flow \
	    FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -exit $(FLOW_ROOT)/flow/place_checks.tcl \
	    2>&1 | tee $(FLOW_BUILD)/place_checks.log
	python3 $(FLOW_ROOT)/flow/paths_summary.py $(FLOW_BUILD)/timing_placed.txt 40 > $(FLOW_BUILD)/paths_placed.txt
	grep -q "^Place checks: pass" $(FLOW_BUILD)/place_checks.log

check-floorplan: $(PLACED_DEF)
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) \
	    --netlist $(SYNTH_NETLIST) --config $(FLOW_ROOT)/flow/config.mk

# The check must fail on a copy of the placed DEF with the EQ bank 0 SRAM
# turned half round, on a copy whose die has the frozen area but another
# shape, and on a missing DEF.
check-floorplan-fault: $(PLACED_DEF)
	sed -E '/g_field\\\[2\\\]\.u_field\.g_bank\\\[0\\\]\.u_sram\.u_macro /s/\) FN ;/) S ;/' \
	    $(PLACED_DEF) > $(FLOW_BUILD)/fdxec_turned.def
	! cmp -s $(PLACED_DEF) $(FLOW_BUILD)/fdxec_turned.def
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FLOW_BUILD)/fdxec_turned.def \
	    --netlist $(SYNTH_NETLIST) --config $(FLOW_ROOT)/flow/config.mk > $(FLOW_BUILD)/check_turned.log; \
	    test $$? -eq 1
	grep "^FAIL  SRAM eq bank 0 orientation S" $(FLOW_BUILD)/check_turned.log
	sed -E 's/^DIEAREA \( 0 0 \) \( 316997 238288 \)/DIEAREA ( 0 0 ) ( 317997 237538 )/' \
	    $(PLACED_DEF) > $(FLOW_BUILD)/fdxec_reshaped.def
	! cmp -s $(PLACED_DEF) $(FLOW_BUILD)/fdxec_reshaped.def
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FLOW_BUILD)/fdxec_reshaped.def \
	    --netlist $(SYNTH_NETLIST) --config $(FLOW_ROOT)/flow/config.mk > $(FLOW_BUILD)/check_reshaped.log; \
	    test $$? -eq 1
	grep "^FAIL  die 317.997 x 237.538 um" $(FLOW_BUILD)/check_reshaped.log
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FLOW_BUILD)/no_such.def \
	    --netlist $(SYNTH_NETLIST) --config $(FLOW_ROOT)/flow/config.mk; test $$? -eq 2

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.stamp
	$(ORFS) clean_cts > /dev/null
	$(call TIMED,cts) $(ORFS) cts > $(FLOW_BUILD)/cts_make.log 2>&1 || (tail -30 $(FLOW_BUILD)/cts_make.log; exit 1)

# ------------------------------------------------------------------------------
# Routing, fill cells and the GDS
# ------------------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow.
GRT_CHECKED := $(FLOW_BUILD)/grt_overflow.txt

grt: $(GRT_CHECKED)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/route.stamp
	$(ORFS) clean_route > /dev/null
	$(call TIMED,grt) $(ORFS) grt > $(FLOW_BUILD)/grt_make.log 2>&1 || (tail -30 $(FLOW_BUILD)/grt_make.log; exit 1)

$(GRT_CHECKED): $(FLOW_RESULTS)/5_1_grt.odb
	awk '/^Total /{ total = $$NF } END { print "Global-route overflow:", total; exit total != 0 }' \
	    $(FLOW_LOGS)/5_1_grt.log > $@.tmp || (cat $@.tmp; exit 1)
	mv $@.tmp $@
	cat $@

$(FLOW_RESULTS)/5_route.odb: $(GRT_CHECKED)
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $@
	$(call TIMED,route) $(ORFS) route > $(FLOW_BUILD)/route_make.log 2>&1 || (tail -30 $(FLOW_BUILD)/route_make.log; exit 1)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) clean_finish > /dev/null
	$(call TIMED,finish) $(ORFS) finish > $(FLOW_BUILD)/finish_make.log 2>&1 || (tail -30 $(FLOW_BUILD)/finish_make.log; exit 1)

BUS_CHECKED := $(FLOW_BUILD)/check_bus.log

route: $(BUS_CHECKED)

check-bus: $(BUS_CHECKED)

# Every bus net on M7 over the SRAM row, at one x
$(BUS_CHECKED): $(FLOW_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/check_bus.py
	python3 $(FLOW_ROOT)/flow/check_bus.py $(FLOW_RESULTS)/6_final.def > $@.tmp; \
	    status=$$?; cat $@.tmp; test $$status -eq 0
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# ECO on the routed block
# ------------------------------------------------------------------------------

ECO_DIR   := $(FLOW_BUILD)/eco
FILL_CELLS := $(foreach vt,R L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
                DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
FINAL_ODB := $(ECO_DIR)/fdxec_final.odb
FINAL_DEF := $(FLOW_BUILD)/fdxec_final.def
FINAL_GDS := $(FLOW_BUILD)/fdxec_final.gds

eco: $(FINAL_GDS)

$(FINAL_ODB): $(FLOW_RESULTS)/6_final.gds $(BUS_CHECKED) $(STAMPS)/eco.stamp
	mkdir -p $(ECO_DIR)
	cd $(ECO_DIR) && FDXEC_IN=$(FLOW_RESULTS)/6_final.odb FDXEC_OUT=$(ECO_DIR) \
	    FDXEC_FUNC_SDC=$(FUNC_SDC) FDXEC_SDC=$(LAYOUT_SDC) FDXEC_DEF=$(FINAL_DEF) FILL_CELLS="$(FILL_CELLS)" \
	    FDXEC_EXTRACT=$$(command -v $(OPENROAD)) \
	    $(call TIMED,eco) $(PNR_RUN) $(FLOW_ROOT)/flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || (tail -30 $(ECO_DIR)/eco.log; exit 1)
	grep "^ECO:" $(ECO_DIR)/eco.log

# The ECO stage writes the DEF beside the database, and the GDS follows both.
$(FINAL_GDS): $(FINAL_ODB)
	python3 $(FLOW_ROOT)/flow/stream.py --def $(FINAL_DEF) --gds $@ --work $(ECO_DIR) \
	    --flow-results $(FLOW_RESULTS) --flow-objects $(FLOW_WORK)/objects/asap7/fdxec/base

# ------------------------------------------------------------------------------
# Timing and clocks
# ------------------------------------------------------------------------------

TIMING_DIR := $(FLOW_BUILD)/timing

# Setup and hold at SS and FF in both modes: placed and clock-tree stages on
# estimated wires, the routed and final ones on extracted wires.
timing: $(FINAL_ODB)
	mkdir -p $(TIMING_DIR)
	rm -f $(TIMING_DIR)/summary.txt
	for stage in place:3_place cts:4_cts grt:5_1_grt route:6_final; do \
	    name=$${stage%%:*}; db=$(FLOW_RESULTS)/$${stage#*:}.odb; \
	    for mode in func shift; do \
	        FDXEC_DB=$$db FDXEC_SDC=$(FLOW_ROOT)/constraints/fdxec_$$mode.sdc FDXEC_MODE=$$mode \
	        FDXEC_STAGE=$$name FDXEC_REPORT=$(TIMING_DIR)/$$name.$$mode.sum FDXEC_TREE=$$([ $$name = place ] && echo 0 || echo 1) \
	        FDXEC_PARASITICS=$$([ $$name = grt ] && echo global || ([ $$name = route ] && echo extract) || echo placement) \
	        $(PNR_RUN) $(FLOW_ROOT)/flow/timing_report.tcl > $(TIMING_DIR)/$$name.$$mode.log 2>&1 || exit 1; \
	        cat $(TIMING_DIR)/$$name.$$mode.sum >> $(TIMING_DIR)/summary.txt; \
	    done; \
	done
	for mode in func shift; do \
	    FDXEC_DB=$(FINAL_ODB) FDXEC_SDC=$(FLOW_ROOT)/constraints/fdxec_$$mode.sdc FDXEC_MODE=$$mode \
	    FDXEC_STAGE=eco FDXEC_REPORT=$(TIMING_DIR)/eco.$$mode.sum FDXEC_TREE=1 FDXEC_PARASITICS=extract \
	    $(PNR_RUN) $(FLOW_ROOT)/flow/timing_report.tcl > $(TIMING_DIR)/eco.$$mode.log 2>&1 || exit 1; \
	    cat $(TIMING_DIR)/eco.$$mode.sum >> $(TIMING_DIR)/summary.txt; \
	done
	cat $(TIMING_DIR)/summary.txt

CLOCK_DIR := $(FLOW_BUILD)/clock

# The final layout is timed on its hand-off SPEF, extracted as sign-off
# extracts it.
clock-report: $(FINAL_ODB) $(FLOW_BUILD)/views/fdxec_pins.csv
	mkdir -p $(CLOCK_DIR)
	CLOCK_DB=$(FINAL_ODB) CLOCK_SDC=$(FUNC_SDC) CLOCK_REPORT=$(CLOCK_DIR)/clock_report.txt \
	    CLOCK_SPEF_SLOW=$(VIEWS_DIR)/fdxec.spef CLOCK_SPEF_FAST=$(VIEWS_DIR)/fdxec.spef \
	    $(PNR_RUN) $(ROOT_SCRIPTS)/clock_report.tcl > $(CLOCK_DIR)/clock_report.log 2>&1 \
	    || (tail -5 $(CLOCK_DIR)/clock_report.log; exit 1)
	cat $(CLOCK_DIR)/clock_report.txt

# The report must fail on a missing database and on the placed block, which
# has no tree.
clock-report-fault: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(CLOCK_DIR)
	CLOCK_DB=$(CLOCK_DIR)/no_such.odb CLOCK_SDC=$(FUNC_SDC) CLOCK_REPORT=$(CLOCK_DIR)/missing.txt \
	    $(PNR_RUN) $(ROOT_SCRIPTS)/clock_report.tcl > $(CLOCK_DIR)/missing.log 2>&1; test $$? -eq 2
	grep "clock_report: missing input" $(CLOCK_DIR)/missing.log
	CLOCK_DB=$(FLOW_RESULTS)/3_place.odb CLOCK_SDC=$(FUNC_SDC) CLOCK_REPORT=$(CLOCK_DIR)/placed.txt \
	    $(PNR_RUN) $(ROOT_SCRIPTS)/clock_report.tcl > $(CLOCK_DIR)/placed.log 2>&1; test $$? -eq 1
	grep "no clock tree" $(CLOCK_DIR)/placed.log

# Clock gates of the final netlist by clock, with the flops behind each gate
clock-gates: $(FINAL_ODB)
	mkdir -p $(CLOCK_DIR)
	python3 $(FLOW_ROOT)/flow/clock_gates.py $(ECO_DIR)/fdxec_final.v --list > $(CLOCK_DIR)/clock_gates.txt \
	    || (cat $(CLOCK_DIR)/clock_gates.txt; exit 1)
	grep -v "^gate " $(CLOCK_DIR)/clock_gates.txt

# The count must fail on a copy of the netlist in which one gate's clock
# input hangs on a net that nothing drives.
clock-gates-fault: $(FINAL_ODB)
	mkdir -p $(CLOCK_DIR)
	perl -0pe 's/(ICGx\w+ [^;]*?\.CLK\()[^)]+/$${1}no_such_net/' $(ECO_DIR)/fdxec_final.v > $(CLOCK_DIR)/undriven.v
	! cmp -s $(ECO_DIR)/fdxec_final.v $(CLOCK_DIR)/undriven.v
	python3 $(FLOW_ROOT)/flow/clock_gates.py $(CLOCK_DIR)/undriven.v > $(CLOCK_DIR)/undriven.log; test $$? -eq 1
	cat $(CLOCK_DIR)/undriven.log
	grep "^clock_gates: FAIL .*no_such_net reaches no input port" $(CLOCK_DIR)/undriven.log

SRAM_DIR         := $(FLOW_BUILD)/sram_enable
SRAM_REPORT_DB   ?= $(FINAL_ODB)
SRAM_REPORT_SPEF ?= $(ECO_DIR)/fdxec.spef

# $(1) SDC, $(2) SPEF, $(3) name of the outputs
define sram_enable_run
	FDXEC_DB=$(SRAM_REPORT_DB) FDXEC_SDC=$(1) FDXEC_SPEF=$(2) \
	    FDXEC_REPORT=$(SRAM_DIR)/$(3).txt FDXEC_PATH=$(SRAM_DIR)/$(3)_path.txt \
	    $(PNR_RUN) $(FLOW_ROOT)/flow/sram_enable_report.tcl > $(SRAM_DIR)/$(3).log 2>&1
endef

# Worst setup path at SS from the stall copies to each SRAM's ce_in, we_in
# and addr_in, and the worst path to the same pins from anywhere
sram-enable-report: $(SRAM_REPORT_DB)
	mkdir -p $(SRAM_DIR)
	$(call sram_enable_run,$(FUNC_SDC),$(SRAM_REPORT_SPEF),sram_enable) \
	    || (tail -5 $(SRAM_DIR)/sram_enable.log; exit 1)
	cat $(SRAM_DIR)/sram_enable.txt

# The report must fail on a missing SPEF, and on an SDC that leaves the
# enables untimed.
sram-enable-report-fault: $(SRAM_REPORT_DB)
	mkdir -p $(SRAM_DIR)
	$(call sram_enable_run,$(FUNC_SDC),$(SRAM_DIR)/no_such.spef,missing); test $$? -eq 2
	grep "sram_enable_report: missing input" $(SRAM_DIR)/missing.log
	cp $(FUNC_SDC) $(SRAM_DIR)/untimed.sdc
	echo 'set_false_path -to [get_pins */ce_in]' >> $(SRAM_DIR)/untimed.sdc
	$(call sram_enable_run,$(SRAM_DIR)/untimed.sdc,$(SRAM_REPORT_SPEF),untimed); test $$? -eq 1
	grep "sram_enable_report: FAIL 10 pin groups are not timed" $(SRAM_DIR)/untimed.log

# Hold cells by the ends they feed, with each end's slack without them;
# HOLD_DB picks another layout, such as an earlier release's
HOLD_DIR    := $(FLOW_BUILD)/hold_cells
HOLD_DB     ?= $(FINAL_ODB)
HOLD_MARGIN ?= 5

hold-cells: $(HOLD_DB)
	mkdir -p $(HOLD_DIR)
	FDXEC_DB=$(HOLD_DB) FDXEC_SDC=$(FUNC_SDC) FDXEC_MARGIN=$(HOLD_MARGIN) FDXEC_OUT=$(HOLD_DIR) \
	    $(PNR_RUN) $(FLOW_ROOT)/flow/hold_cells.tcl > $(HOLD_DIR)/hold_cells.log 2>&1 \
	    || { tail -5 $(HOLD_DIR)/hold_cells.log; exit 1; }

hold-cells-fault:
	mkdir -p $(HOLD_DIR)
	FDXEC_DB=$(HOLD_DIR)/no_such.odb FDXEC_SDC=$(FUNC_SDC) FDXEC_MARGIN=$(HOLD_MARGIN) FDXEC_OUT=$(HOLD_DIR) \
	    $(PNR_RUN) $(FLOW_ROOT)/flow/hold_cells.tcl > $(HOLD_DIR)/missing.log 2>&1; test $$? -eq 2
	grep -q "hold_cells: missing input" $(HOLD_DIR)/missing.log
	@echo "hold-cells-fault: the report failed on a missing layout, as it must"


# ------------------------------------------------------------------------------
# Cell growth
# ------------------------------------------------------------------------------

GROWTH_DIR    := $(FLOW_BUILD)/cell_growth
GROWTH_SYNTH  ?= $(SYNTH_NETLIST)
GROWTH_ROUTED ?= $(FLOW_BUILD)/views/fdxec.v

# Synthesized against routed instances, by kind, cell and fate
cell-growth:
	@test -r $(GROWTH_SYNTH) || { echo "cell-growth: input $(GROWTH_SYNTH) is missing"; exit 2; }
	@test -r $(GROWTH_ROUTED) || { echo "cell-growth: input $(GROWTH_ROUTED) is missing"; exit 2; }
	mkdir -p $(GROWTH_DIR)
	python3 $(FLOW_ROOT)/flow/cell_growth.py --synth $(GROWTH_SYNTH) --routed $(GROWTH_ROUTED) \
	    --out $(GROWTH_DIR)/cell_growth.csv --rst $(GROWTH_DIR)/cell_growth.rst

# A routed netlist with one hold cell under an unknown prefix must fail, and
# so must a cut netlist and a missing one.
cell-growth-fault:
	@test -r $(GROWTH_ROUTED) || { echo "cell-growth-fault: input $(GROWTH_ROUTED) is missing"; exit 2; }
	mkdir -p $(GROWTH_DIR)/fault
	sed '0,/ hold\([0-9]\+\) (/s// unknown\1 (/' $(GROWTH_ROUTED) > $(GROWTH_DIR)/fault/renamed.v
	! cmp -s $(GROWTH_ROUTED) $(GROWTH_DIR)/fault/renamed.v
	python3 $(FLOW_ROOT)/flow/cell_growth.py --synth $(GROWTH_SYNTH) --routed $(GROWTH_DIR)/fault/renamed.v \
	    --out $(GROWTH_DIR)/fault/renamed.csv > $(GROWTH_DIR)/fault/renamed.txt; status=$$?; \
	    cat $(GROWTH_DIR)/fault/renamed.txt; test $$status -eq 1
	grep -q "^cell_growth: FAIL 1 new instances fit no kind, e.g. unknown" $(GROWTH_DIR)/fault/renamed.txt
	head -c 2000000 $(GROWTH_ROUTED) > $(GROWTH_DIR)/fault/cut.v
	python3 $(FLOW_ROOT)/flow/cell_growth.py --synth $(GROWTH_SYNTH) --routed $(GROWTH_DIR)/fault/cut.v \
	    --out $(GROWTH_DIR)/fault/cut.csv; test $$? -eq 1
	python3 $(FLOW_ROOT)/flow/cell_growth.py --synth $(GROWTH_SYNTH) --routed $(GROWTH_DIR)/fault/no_such.v \
	    --out $(GROWTH_DIR)/fault/none.csv; test $$? -eq 2
	@echo "cell-growth-fault: the comparison failed on every bad input, as it must"

SPARE_COUNT_DIR := $(GROWTH_DIR)/spare

# Spare cells (spare_*) are counted apart. A copy of the final DEF with one
# spare HB1 delay cell in SLVT added must give the cell counts and the growth
# table of the final DEF, with one more spare cell beside them, and the final
# DEF must count as the final netlist does. A copy of the final netlist with
# a spare clock gate whose clock hangs on no net must give the same gates,
# with one more spare gate beside them.
spare-cells-fault: $(FINAL_ODB)
	mkdir -p $(SPARE_COUNT_DIR)
	perl -pe 's/^COMPONENTS (\d+) ;$$/"COMPONENTS " . ($$1 + 1) . " ;\n    - spare_0 HB1xp67_ASAP7_75t_SL + UNPLACED ;"/e' \
	    $(FINAL_DEF) > $(SPARE_COUNT_DIR)/spare.def
	grep -q "^    - spare_0 " $(SPARE_COUNT_DIR)/spare.def
	python3 $(FLOW_ROOT)/flow/count_cells.py $(FINAL_DEF) > $(SPARE_COUNT_DIR)/final_cells.txt
	python3 $(FLOW_ROOT)/flow/count_cells.py $(ECO_DIR)/fdxec_final.v | cmp - $(SPARE_COUNT_DIR)/final_cells.txt
	python3 $(FLOW_ROOT)/flow/count_cells.py $(SPARE_COUNT_DIR)/spare.def > $(SPARE_COUNT_DIR)/spare_cells.txt
	grep -v "^spare_cells " $(SPARE_COUNT_DIR)/final_cells.txt > $(SPARE_COUNT_DIR)/final_rest.txt
	grep -v "^spare_cells " $(SPARE_COUNT_DIR)/spare_cells.txt | cmp - $(SPARE_COUNT_DIR)/final_rest.txt
	test "$$(awk '/^spare_cells /{n = $$2} END {print n + 1}' $(SPARE_COUNT_DIR)/final_cells.txt)" = \
	    "$$(awk '/^spare_cells /{print $$2}' $(SPARE_COUNT_DIR)/spare_cells.txt)"
	python3 $(FLOW_ROOT)/flow/cell_growth.py --synth $(GROWTH_SYNTH) --routed $(FINAL_DEF) \
	    --out $(SPARE_COUNT_DIR)/final.csv > $(SPARE_COUNT_DIR)/final_growth.txt
	python3 $(FLOW_ROOT)/flow/cell_growth.py --synth $(GROWTH_SYNTH) --routed $(SPARE_COUNT_DIR)/spare.def \
	    --out $(SPARE_COUNT_DIR)/spare.csv > $(SPARE_COUNT_DIR)/spare_growth.txt
	grep -v "^kind,spare cells," $(SPARE_COUNT_DIR)/final.csv > $(SPARE_COUNT_DIR)/final_rest.csv
	grep -v "^kind,spare cells," $(SPARE_COUNT_DIR)/spare.csv | cmp - $(SPARE_COUNT_DIR)/final_rest.csv
	test "$$(awk -F, '$$2 == "spare cells" {r = $$4; a = $$6; v = $$8} END {print r + 1 "," a + 1 "," v + 1}' $(SPARE_COUNT_DIR)/final.csv)" = \
	    "$$(awk -F, '$$2 == "spare cells" {print $$4 "," $$6 "," $$8}' $(SPARE_COUNT_DIR)/spare.csv)"
	perl -0pe 's/endmodule\s*\z/ ICGx1_ASAP7_75t_R spare_gate_0 (.ENA(spare_tie),\n    .SE(spare_tie),\n    .CLK(spare_tie),\n    .GCLK());\nendmodule\n/' \
	    $(ECO_DIR)/fdxec_final.v > $(SPARE_COUNT_DIR)/spare_gate.v
	grep -q " spare_gate_0 " $(SPARE_COUNT_DIR)/spare_gate.v
	python3 $(FLOW_ROOT)/flow/clock_gates.py $(ECO_DIR)/fdxec_final.v > $(SPARE_COUNT_DIR)/final_gates.txt
	python3 $(FLOW_ROOT)/flow/clock_gates.py $(SPARE_COUNT_DIR)/spare_gate.v > $(SPARE_COUNT_DIR)/spare_gates.txt
	grep -v "^spare_gates " $(SPARE_COUNT_DIR)/final_gates.txt > $(SPARE_COUNT_DIR)/final_gates_rest.txt
	grep -v "^spare_gates " $(SPARE_COUNT_DIR)/spare_gates.txt | cmp - $(SPARE_COUNT_DIR)/final_gates_rest.txt
	test "$$(awk '/^spare_gates /{n = $$2} END {print n + 1}' $(SPARE_COUNT_DIR)/final_gates.txt)" = \
	    "$$(awk '/^spare_gates /{print $$2}' $(SPARE_COUNT_DIR)/spare_gates.txt)"
	@echo "spare-cells-fault: the spare cells were counted apart, and every other figure stood"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR     := $(FLOW_BUILD)/views
VIEWS_RUN     ?= r30
OPENROAD      ?= openroad
STA           ?= sta
HANDOFF_MODES := func shift
CORNERS       := slow fast

# A hand-off SDC for each grade, named by it, with the core period that
# FDXEC_CORE_PERIOD sets
GRADES        := 1250 1125

views: $(VIEWS_DIR)/fdxec_pins.csv

# Release 1.3's final layout, whose supply straps the pin table marks as kept
VIEWS_PREVIOUS_DEF := $(FLOW_ROOT)/build/rel13/fdxec_final.def

# Every view is rebuilt from the final layout in a fresh folder. Each Liberty
# view and hand-off SDC is written in a session of its own with one corner
# loaded. The pin table comes last, since its check can fail the target.
$(VIEWS_DIR)/fdxec_pins.csv: $(FINAL_ODB) $(FINAL_GDS) $(STAMPS)/views.stamp $(VIEWS_PREVIOUS_DEF)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	FDXEC_DEF=$(FINAL_DEF) FDXEC_SPEF=$(VIEWS_DIR)/fdxec.spef FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -threads $(FLOW_CORES) -exit $(FLOW_ROOT)/flow/handoff_spef.tcl \
	    > $(VIEWS_DIR)/spef.log 2>&1 || (tail -20 $(VIEWS_DIR)/spef.log; exit 1)
	sed '/^set_driving_cell/d' $(FUNC_SDC) > $(VIEWS_DIR)/liberty.sdc
	! grep -q set_driving_cell $(VIEWS_DIR)/liberty.sdc
	for corner in $(CORNERS); do \
	    FDXEC_CORNERS=$$corner FDXEC_DB=$(FINAL_ODB) FDXEC_SDC=$(VIEWS_DIR)/liberty.sdc \
	    FDXEC_SPEF=$(VIEWS_DIR)/fdxec.spef FDXEC_VIEWS=$(VIEWS_DIR) FDXEC_VIEW=lib \
	    $(PNR_RUN) $(FLOW_ROOT)/flow/views.tcl > $(VIEWS_DIR)/lib_$$corner.log 2>&1 \
	    || (tail -20 $(VIEWS_DIR)/lib_$$corner.log; exit 1); \
	    grep "^views:" $(VIEWS_DIR)/lib_$$corner.log; \
	done
	FDXEC_CORNERS=slow FDXEC_DB=$(FINAL_ODB) FDXEC_SDC=$(FUNC_SDC) FDXEC_VIEWS=$(VIEWS_DIR) \
	    FDXEC_VIEW=lef $(PNR_RUN) $(FLOW_ROOT)/flow/views.tcl > $(VIEWS_DIR)/lef.log 2>&1 \
	    || (tail -20 $(VIEWS_DIR)/lef.log; exit 1)
	for grade in $(GRADES); do for mode in $(HANDOFF_MODES); do for corner in $(CORNERS); do \
	    name=$${grade}_$${mode}_$$corner; period=$$([ $$grade = 1125 ] && echo 889 || echo 800); \
	    FDXEC_CORE_PERIOD=$$period FDXEC_CORNERS=$$corner FDXEC_DB=$(FINAL_ODB) \
	    FDXEC_SDC=$(FLOW_ROOT)/constraints/fdxec_$$mode.sdc FDXEC_SPEF=$(VIEWS_DIR)/fdxec.spef \
	    FDXEC_MODE=$$mode FDXEC_OUT=$(VIEWS_DIR)/fdxec_$$name.sdc \
	    $(PNR_RUN) $(FLOW_ROOT)/flow/handoff_sdc.tcl > $(VIEWS_DIR)/sdc_$$name.log 2>&1 \
	    || (tail -20 $(VIEWS_DIR)/sdc_$$name.log; exit 1); \
	    grep "^handoff_sdc:" $(VIEWS_DIR)/sdc_$$name.log; \
	done; done; done
	cp $(FINAL_GDS) $(VIEWS_DIR)/fdxec.gds
	cp $(ECO_DIR)/fdxec_final.v $(VIEWS_DIR)/fdxec.v
	python3 $(FLOW_ROOT)/flow/liberty_arcs.py --slow $(VIEWS_DIR)/fdxec_slow.lib --fast $(VIEWS_DIR)/fdxec_fast.lib \
	    --sram $(VIEWS_DIR)/fdxec_slow_sram.txt --rst $(VIEWS_DIR)/port_arcs.rst --run $(VIEWS_RUN)
	python3 $(FLOW_ROOT)/flow/pin_order.py $(FINAL_DEF) --csv $(VIEWS_DIR)/fdxec_pins.csv.tmp \
	    --rst $(VIEWS_DIR)/pin_order.rst --run $(VIEWS_RUN) --previous $(VIEWS_PREVIOUS_DEF)
	mv $(VIEWS_DIR)/fdxec_pins.csv.tmp $@
	ls -l $(VIEWS_DIR)

# The LEF, both Liberty views and the two generated tables are committed;
# sign-off holds each equal to the one rebuilt ([[rebuilt]]).
views-update: $(VIEWS_DIR)/fdxec_pins.csv
	cp $(VIEWS_DIR)/fdxec.lef $(VIEWS_DIR)/fdxec_slow.lib $(VIEWS_DIR)/fdxec_fast.lib $(FLOW_ROOT)/views/
	mkdir -p $(FLOW_ROOT)/views/sdc
	cp $(VIEWS_DIR)/fdxec_1250_*.sdc $(VIEWS_DIR)/fdxec_1125_*.sdc $(FLOW_ROOT)/views/sdc/
	cp $(VIEWS_DIR)/pin_order.rst $(VIEWS_DIR)/port_arcs.rst $(FLOW_ROOT)/doc/
	cd $(FLOW_ROOT) && git status --short views doc

# ------------------------------------------------------------------------------
# Read-back of the hand-off views
# ------------------------------------------------------------------------------

READBACK_DIR   := $(VIEWS_DIR)/readback
SIGNOFF_REPORT ?= $(FLOW_BUILD)/signoff_report.json
READBACK_PS    ?= 3
KIT_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Run-time copies of the register libraries in which the clock gates' CLK to
# GCLK arc has no condition on ENA and SE, so that the timer passes edges
# through a gate whose scan enable is held at 1, as shift mode held it
# through release 1.1; the shift mode now leaves scan_en switching.
$(READBACK_DIR)/lib/done: | $(VIEWS_DIR)/fdxec_pins.csv
	mkdir -p $(READBACK_DIR)/lib
	for vt in R L SL; do for kind in SS FF; do \
	    file=asap7sc7p5t_SEQ_$${vt}VT_$${kind}_nldm_220123.lib; \
	    sed '/timing_type : combinational_fall;/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' \
	        $(KIT_LIB_DIR)/$$file > $(READBACK_DIR)/lib/$$file; \
	    test $$(diff $(KIT_LIB_DIR)/$$file $(READBACK_DIR)/lib/$$file | grep -c '^>') -eq 10 || exit 1; \
	done; done
	touch $@

# Each mode and corner is timed in plain sta from the hand-off netlist, SPEF
# and SDC alone, and its worst slacks are held to sign-off's within READBACK_PS,
# those to output ports apart (readback_compare.py).
READBACK = FDXEC_NETLIST=$(VIEWS_DIR)/fdxec.v FDXEC_SPEF=$(VIEWS_DIR)/fdxec.spef \
    FDXEC_SEQ_DIR=$(READBACK_DIR)/lib FLOW_HOME=$(FLOW_HOME) $(STA) -no_splash -threads $(FLOW_CORES) -exit \
    $(FLOW_ROOT)/flow/handoff_readback.tcl

# Each grade's SDCs against that grade's sign-off report.
SIGNOFF_1125_REPORT ?= $(FLOW_BUILD)/signoff_1125_report.json

views-readback: $(READBACK_DIR)/lib/done
	rm -rf $(READBACK_DIR)/1250 $(READBACK_DIR)/1125
	for grade in $(GRADES); do mkdir -p $(READBACK_DIR)/$$grade; \
	    for mode in $(HANDOFF_MODES); do for corner in $(CORNERS); do \
	    FDXEC_SDC=$(VIEWS_DIR)/fdxec_$${grade}_$${mode}_$$corner.sdc FDXEC_MODE=$$mode FDXEC_CORNER=$$corner \
	    FDXEC_REPORT=$(READBACK_DIR)/$$grade/$${mode}_$$corner.fig $(READBACK) \
	    > $(READBACK_DIR)/$$grade/$${mode}_$$corner.log 2>&1 || (tail -20 $(READBACK_DIR)/$$grade/$${mode}_$$corner.log; exit 1); \
	done; done; done
	status=0; \
	for pair in 1250:$(SIGNOFF_REPORT) 1125:$(SIGNOFF_1125_REPORT); do grade=$${pair%%:*}; \
	    python3 $(FLOW_ROOT)/flow/readback_compare.py --signoff $${pair#*:} --tolerance $(READBACK_PS) \
	        $(READBACK_DIR)/$$grade/*.fig > $(READBACK_DIR)/readback_$$grade.txt || status=1; \
	    echo "grade $$grade:"; cat $(READBACK_DIR)/readback_$$grade.txt; \
	done; exit $$status

# The comparison must fail on an SDC whose input delays leave out the clock's
# insertion delay, as one counted from the clock pin alone would, and on one
# that lost its output delays.
views-readback-fault: $(READBACK_DIR)/lib/done
	sed -E 's/^(set_input_delay) [-0-9.]+ (.* -min .*)$$/\1 0.0000 \2/' \
	    $(VIEWS_DIR)/fdxec_1250_func_fast.sdc > $(READBACK_DIR)/no_insertion.sdc
	! cmp -s $(VIEWS_DIR)/fdxec_1250_func_fast.sdc $(READBACK_DIR)/no_insertion.sdc
	FDXEC_SDC=$(READBACK_DIR)/no_insertion.sdc FDXEC_MODE=func FDXEC_CORNER=fast \
	    FDXEC_REPORT=$(READBACK_DIR)/no_insertion.txt $(READBACK) > $(READBACK_DIR)/no_insertion.log 2>&1
	python3 $(FLOW_ROOT)/flow/readback_compare.py --signoff $(SIGNOFF_REPORT) --tolerance $(READBACK_PS) \
	    $(READBACK_DIR)/no_insertion.txt > $(READBACK_DIR)/no_insertion_compare.log; test $$? -eq 1
	cat $(READBACK_DIR)/no_insertion_compare.log
	grep -E "^FAIL +func +FF +hold " $(READBACK_DIR)/no_insertion_compare.log
	sed -E 's/^(set_output_delay) [-0-9.]+ (.* -max .*)$$/\1 0.0000 \2/' \
	    $(VIEWS_DIR)/fdxec_1250_func_slow.sdc > $(READBACK_DIR)/no_output.sdc
	! cmp -s $(VIEWS_DIR)/fdxec_1250_func_slow.sdc $(READBACK_DIR)/no_output.sdc
	FDXEC_SDC=$(READBACK_DIR)/no_output.sdc FDXEC_MODE=func FDXEC_CORNER=slow \
	    FDXEC_REPORT=$(READBACK_DIR)/no_output.txt $(READBACK) > $(READBACK_DIR)/no_output.log 2>&1
	python3 $(FLOW_ROOT)/flow/readback_compare.py --signoff $(SIGNOFF_REPORT) --tolerance $(READBACK_PS) \
	    $(READBACK_DIR)/no_output.txt > $(READBACK_DIR)/no_output_compare.log; test $$? -eq 1
	cat $(READBACK_DIR)/no_output_compare.log
	grep -E "^FAIL +func +SS +output_setup " $(READBACK_DIR)/no_output_compare.log

# ------------------------------------------------------------------------------
# Rail ends
# ------------------------------------------------------------------------------

KEEPOFF_DIR := $(FLOW_BUILD)/keepoff

# Every clock-net driver and large port buffer must stand within reach of a
# via stack of each of its rails.
keepoff-report: $(FINAL_ODB)
	mkdir -p $(KEEPOFF_DIR)
	FDXEC_DB=$(FINAL_ODB) $(PNR_RUN) $(FLOW_ROOT)/flow/keepoff_report.tcl > $(KEEPOFF_DIR)/final.log 2>&1; \
	    status=$$?; grep "^keepoff:" $(KEEPOFF_DIR)/final.log; test $$status -eq 0

# The report must fail on release 1.3's final layout, whose tree put clock
# buffers on the open west and east ends of the band rails.
keepoff-report-fault: $(FLOW_ROOT)/build/rel13/fdxec_final.def
	mkdir -p $(KEEPOFF_DIR)
	FDXEC_DB=$(FLOW_ROOT)/build/rel13/src/build/flow/eco/fdxec_final.odb $(PNR_RUN) \
	    $(FLOW_ROOT)/flow/keepoff_report.tcl > $(KEEPOFF_DIR)/release_1_3.log 2>&1; test $$? -eq 1
	grep "^keepoff: FAIL [1-9][0-9]* drivers on open rail ends" $(KEEPOFF_DIR)/release_1_3.log
	grep -q "^Keep-off report: clkbuf_" $(KEEPOFF_DIR)/release_1_3.log

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# The check of the pin table must fail on a copy of the final DEF in which
# dsb_n_data[5] stands one M7 track east of dsb_s_data[5].
pin-order-fault: $(FINAL_DEF)
	mkdir -p $(VIEWS_DIR)/fault
	perl -pe 'if (/^    - dsb_n_data\[5\] \+ NET/ .. /FIXED/) { s/FIXED \( (\d+) /"FIXED ( " . ($$1 + 192) . " "/e }' \
	    $(FINAL_DEF) > $(VIEWS_DIR)/fault/fdxec_moved.def
	! cmp -s $(FINAL_DEF) $(VIEWS_DIR)/fault/fdxec_moved.def
	python3 $(FLOW_ROOT)/flow/pin_order.py $(VIEWS_DIR)/fault/fdxec_moved.def --csv $(VIEWS_DIR)/fault/pins.csv \
	    --rst $(VIEWS_DIR)/fault/pin_order.rst --previous $(VIEWS_PREVIOUS_DEF) > $(VIEWS_DIR)/fault/pin_order.log; \
	    test $$? -eq 1
	cat $(VIEWS_DIR)/fault/pin_order.log
	grep "^pin_order: FAIL dsb_s_data\[5\] at .* dsb_n_data\[5\] at " $(VIEWS_DIR)/fault/pin_order.log
	test ! -e $(VIEWS_DIR)/fault/pins.csv

# ------------------------------------------------------------------------------
# Sign-off, early, and pictures
# ------------------------------------------------------------------------------

# The whole sign-off of each grade, one at a time, at four jobs: it takes
# most of the memory at this size. Logs and reports are kept beside the flow.
# SIGNOFF_ARGS=--record renews runs/signoff.csv with the run's figures.
SIGNOFF_CONFIG ?= signoff/fdxec_1250.toml

# $(1) configuration, $(2) output folder, $(3) name of the kept log and report
define signoff_whole
	cd $(FLOW_ROOT) && signoff run $(1) -j 4 $(SIGNOFF_ARGS) --out $(2) \
	    > $(FLOW_BUILD)/$(3).log 2>&1; status=$$?; \
	    cp $(2)/report.json $(FLOW_BUILD)/$(3)_report.json; \
	    tail -3 $(FLOW_BUILD)/$(3).log; exit $$status
endef

# 1.25 GHz grade
signoff-run: $(FINAL_GDS) $(SYNTH_NETLIST)
	$(call signoff_whole,signoff/fdxec_1250.toml,build/signoff/fdxec_1250_whole,signoff)

# 1.125 GHz grade, on the same layout
signoff-1125-run: $(FINAL_GDS) $(SYNTH_NETLIST)
	$(call signoff_whole,signoff/fdxec.toml,build/signoff/fdxec_whole,signoff_1125)

# Slack and electrical checks alone, between layouts
signoff-quick: $(FINAL_GDS) $(SYNTH_NETLIST)
	cd $(FLOW_ROOT) && signoff run $(SIGNOFF_CONFIG) --only slack,electrical -j 4 \
	    --out build/signoff/fdxec_quick > $(FLOW_BUILD)/signoff_quick.log 2>&1; status=$$?; \
	    tail -3 $(FLOW_BUILD)/signoff_quick.log; exit $$status

# Power and drop alone, for a new grid
IR_OUT ?= build/signoff/fdxec_ir

signoff-ir: $(FINAL_GDS) $(SYNTH_NETLIST)
	cd $(FLOW_ROOT) && signoff run $(SIGNOFF_CONFIG) --only power,ir -j 4 \
	    --out $(IR_OUT) > $(FLOW_BUILD)/signoff_ir.log 2>&1; status=$$?; \
	    tail -3 $(FLOW_BUILD)/signoff_ir.log; exit $$status

# ------------------------------------------------------------------------------
# Drop map
# ------------------------------------------------------------------------------

# The picture needs the klayout module, which $(PYTHON_EXE) has.
MAP_PYTHON ?= $(or $(PYTHON_EXE),python3)
IR_MAP_DIR ?= $(FLOW_ROOT)/$(IR_OUT)/ir
IR_MAP_PNG ?= $(FLOW_BUILD)/ir_map.png
IR_MAP_RUN ?=
IR_FAULT   := $(FLOW_BUILD)/ir_map_fault

ir-map:
	$(MAP_PYTHON) $(ROOT_SCRIPTS)/ir_map.py $(IR_MAP_DIR) --png $(IR_MAP_PNG) --run "$(IR_MAP_RUN)"

# The map must draw from the first lines of the drop analysis, and fail on a
# voltage that is no number, on a current file whose last row lost its
# current, and on a missing folder.
ir-map-fault:
	rm -rf $(IR_FAULT) && mkdir -p $(IR_FAULT)/good $(IR_FAULT)/voltage $(IR_FAULT)/cut
	for net in VDD VSS; do \
	    head -2000 $(IR_MAP_DIR)/$$net.voltage.csv > $(IR_FAULT)/good/$$net.voltage.csv || exit 2; \
	    head -20000 $(IR_MAP_DIR)/$$net.current.csv > $(IR_FAULT)/good/$$net.current.csv || exit 2; \
	done
	$(MAP_PYTHON) $(ROOT_SCRIPTS)/ir_map.py $(IR_FAULT)/good --png $(IR_FAULT)/good.png > $(IR_FAULT)/good.log
	test -s $(IR_FAULT)/good.png
	cp $(IR_FAULT)/good/* $(IR_FAULT)/voltage/
	sed -i '100s/,[^,]*$$/,n\/a/' $(IR_FAULT)/voltage/VSS.voltage.csv
	! cmp -s $(IR_FAULT)/good/VSS.voltage.csv $(IR_FAULT)/voltage/VSS.voltage.csv
	cp $(IR_FAULT)/good/* $(IR_FAULT)/cut/
	sed '$$s/,[^,]*$$//' $(IR_FAULT)/good/VDD.current.csv > $(IR_FAULT)/cut/VDD.current.csv
	for bad in voltage cut; do \
	    $(MAP_PYTHON) $(ROOT_SCRIPTS)/ir_map.py $(IR_FAULT)/$$bad --png $(IR_FAULT)/$$bad.png \
	        > $(IR_FAULT)/$$bad.log; status=$$?; grep "^ir_map: FAIL" $(IR_FAULT)/$$bad.log; \
	        test $$status -eq 1 || exit 1; test ! -e $(IR_FAULT)/$$bad.png || exit 1; \
	done
	grep -q "^ir_map: FAIL .*VSS.voltage.csv:100: 'n/a' is not a number" $(IR_FAULT)/voltage.log
	grep -q "^ir_map: FAIL .*VDD.current.csv:20000: 6 fields, not 7" $(IR_FAULT)/cut.log
	$(MAP_PYTHON) $(ROOT_SCRIPTS)/ir_map.py $(IR_FAULT)/no_such --png $(IR_FAULT)/missing.png \
	    2> $(IR_FAULT)/missing.log; test $$? -eq 2
	grep -q "cannot read .*no_such/VDD.voltage.csv" $(IR_FAULT)/missing.log
	@echo "ir-map-fault: the map failed on every bad input, as it must"

early: $(PLACED_DEF)
	cd $(FLOW_ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

image: $(PLACED_IMAGE) $(ROUTED_IMAGE)

$(PLACED_IMAGE): $(PLACED_DEF) $(FLOW_ROOT)/flow/image.tcl
	QT_QPA_PLATFORM=offscreen FDXEC_DEF=$(PLACED_DEF) FDXEC_IMAGE=$@ \
	    $(VIEW_EXE) -exit $(FLOW_ROOT)/flow/image.tcl

$(ROUTED_IMAGE): $(FINAL_ODB) $(FLOW_ROOT)/flow/image.tcl
	QT_QPA_PLATFORM=offscreen FDXEC_DEF=$(FINAL_DEF) FDXEC_IMAGE=$@ FDXEC_RESOLUTION=0.5 \
	    $(VIEW_EXE) -exit $(FLOW_ROOT)/flow/image.tcl

clean-flow:
	rm -rf $(FLOW_WORK) $(STAMPS) $(ECO_DIR) $(VIEWS_DIR) $(PLACED_DEF) $(PLACED_IMAGE) \
	    $(ROUTED_IMAGE) $(FINAL_DEF) $(FINAL_GDS)
