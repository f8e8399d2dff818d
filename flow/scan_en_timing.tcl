# ------------------------------------------------------------------------------
# scan_en_timing.tcl
# Setup of scan_en at the shift period
# ------------------------------------------------------------------------------

# scan_en is 0 in functional operation, and sign-off holds it there in the
# functional mode and times it at the 10 ns shift period in scan shift. The
# layout times one mode, so scan_en keeps its hold check for the repair of
# the scan links, and its setup waits ten core periods. At the core period
# its 7,000 loads missed by up to 295 ps at placement, and the repair sized
# the whole block for them.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
