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
export SDC_FILE             = $(FDXEC_ROOT)/constraints/fdxec_func.sdc
export FDXEC_SDC            = $(SDC_FILE)

# SS corner, three thresholds; RVT first gives taps, ties and hold buffers
export CORNER               = WC
export ASAP7_USE_VT         = RVT LVT SLVT
export ADDITIONAL_LEFS      = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS      = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Cells and SRAMs over the core at 54%, width to height 4:3
export CORE_UTILIZATION     = 54
export CORE_ASPECT_RATIO    = 0.75
export CORE_MARGIN          = 1.08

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
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FDXEC_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL      = $(FDXEC_ROOT)/flow/place_opt.tcl
export TNS_END_PERCENT      = 100

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export CTS_BUF_LIST         = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FDXEC_ROOT)/flow/cts.tcl
export HOLD_SLACK_MARGIN    = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FDXEC_ROOT)/flow/final_rc.tcl
