# ------------------------------------------------------------------------------
# config.mk
# Layout settings of the receive port, by flow stage
# ------------------------------------------------------------------------------

FDXEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME          = fdxec
export DESIGN_NICKNAME      = fdxec
export PLATFORM             = asap7
export NUM_CORES           ?= 6

# ------------------------------------------------------------------------------
# Netlist, libraries and constraints
# ------------------------------------------------------------------------------

# The netlist comes from the project's own synthesis step.
export VERILOG_FILES        = $(FDXEC_NETLIST)
export SYNTH_NETLIST_FILES  = $(FDXEC_NETLIST)
export FDXEC_FUNC_SDC       = $(FDXEC_ROOT)/constraints/fdxec_func.sdc
export SDC_FILE             = $(FDXEC_ROOT)/constraints/fdxec_layout.sdc
export FDXEC_SDC            = $(SDC_FILE)

# SS corner, three thresholds; RVT first gives taps, ties and hold buffers
export CORNER               = WC
export ASAP7_USE_VT         = RVT LVT SLVT
export ADDITIONAL_LEFS      = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS      = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib

# The platform bars every xp size. The HB delay cells among them stay free:
# a hold fix of 20 ps at FF then takes one cell instead of four buffers.
override export DONT_USE_CELLS = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HAxp*_ASAP7* \
    INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1*xp*_ASAP7* \
    OAI*xp*_ASAP7* XNOR2xp*_ASAP7* XOR2xp*_ASAP7* SDF* ICG*

# Setup at SS and hold at FF are repaired together. The SRAM has one view,
# which serves both.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline frozen at RTL freeze: the 43,549-cell netlist's cells and SRAMs
# fill 54% of this core, width to height 1.334
export DIE_AREA             = 0 0 316.997 238.288
export CORE_AREA            = 1.08 1.08 315.90 237.06

export FOOTPRINT_TCL        = $(FDXEC_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL   = $(FDXEC_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FDXEC_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export FDXEC_NORTH_BAND     = 24
export PDN_TCL              = $(FDXEC_ROOT)/flow/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY        = 0.40
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FDXEC_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL      = $(FDXEC_ROOT)/flow/place_opt.tcl

# Port buffers: RVT for leakage, and x2 drives the 10 fF output load in
# 59 ps at SS with a 76 ps slew, where the smallest delay cell in SLVT took
# 80 ps and 152 ps
export BUFFER_PORTS_ARGS    = -buffer_cell BUFx2_ASAP7_75t_R
export TNS_END_PERCENT      = 100

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL          = $(FDXEC_ROOT)/flow/gate_clone.tcl
export CTS_BUF_LIST         = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# The skew bound leaves the tree its own balance of about 25 ps and a reserve
# for routing. Tighter bounds made the tree deeper and later, and every
# picosecond of latency comes off the budgets of the ports.
export FDXEC_CLOCK_SKEW     = 60
export CTS_ARGS             = -buf_list {$(CTS_BUF_LIST)} -max_skew $(FDXEC_CLOCK_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FDXEC_ROOT)/flow/cts.tcl
# Hold is repaired where it misses on the estimated wires; the margin is
# added once, on extracted wires after routing (eco.tcl).
export HOLD_SLACK_MARGIN    = 0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(FDXEC_ROOT)/flow/route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(FDXEC_ROOT)/flow/route_post.tcl

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FDXEC_ROOT)/flow/final_rc.tcl
