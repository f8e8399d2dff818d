# ------------------------------------------------------------------------------
# cts.tcl
# Port budgets on the built tree, then timing repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_order.tcl]

# The SDC measures port budgets from the mean clock arrival, which exists only
# once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(FDXEC_SDC)
set_propagated_clock [all_clocks]

source $::env(PNR_HOOKS)
fdxec_repair_settings
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
