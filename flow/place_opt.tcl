# ------------------------------------------------------------------------------
# place_opt.tcl
# Setup repair after placement, before legalization
# ------------------------------------------------------------------------------

# Hold waits for the clock tree; only setup is repaired on the placed wires.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
estimate_parasitics -placement
