# ------------------------------------------------------------------------------
# cts.tcl
# Port budgets on the built tree, then timing repair
# ------------------------------------------------------------------------------

# The SDC measures port budgets from the mean clock arrival, which exists only
# once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(FDXEC_SDC)
set_opt_config -close_reachable 1
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
