# ------------------------------------------------------------------------------
# final_rc.tcl
# Wire resistance of M8 and M9 for the final report
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the supply straps lie on
# M9, so the drop analysis of the final report would stop. The values are
# those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
