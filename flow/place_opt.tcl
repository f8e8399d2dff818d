# ------------------------------------------------------------------------------
# place_opt.tcl
# Setup repair after placement, before legalization
# ------------------------------------------------------------------------------

# Hold waits for the clock tree; only setup is repaired on the placed wires.
# Ends that can't meet must not stop the repair of the others, and the high
# effort rebuilds the deep adder cones that the normal one leaves.
source $::env(PNR_HOOKS)
fdxec_repair_settings high

# Sequential cells keep the thresholds that synthesis and the scan swap gave
# them, so that registers and clock gates never leak as SLVT.
set_dont_use [get_lib_cells {SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}]

# Setup repair took the delay cells for the smallest buffers (about 630 in
# the routed block); they are kept for hold repair behind the tree.
set_dont_use [get_lib_cells HB*]
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
estimate_parasitics -placement
