# ------------------------------------------------------------------------------
# place_opt.tcl
# Setup repair after placement, before legalization
# ------------------------------------------------------------------------------

# Hold waits for the clock tree; only setup is repaired on the placed wires.
# Ends that can't meet must not stop the repair of the others, and the high
# effort rebuilds the deep adder cones that the normal one leaves.
source $::env(PNR_HOOKS)
fdxec_repair_settings high
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
estimate_parasitics -placement
