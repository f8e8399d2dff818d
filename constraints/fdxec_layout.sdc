# ------------------------------------------------------------------------------
# fdxec_layout.sdc
# Layout constraints: functional, with scan_en switching
# ------------------------------------------------------------------------------

source $::env(FDXEC_FUNC_SDC)

# The layout leaves scan_en switching, so that its net gets a buffer tree
# and its hold is repaired for the shift mode. Its setup belongs to the shift
# clock, so it keeps only its minimum delay here.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
