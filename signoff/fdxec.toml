# ------------------------------------------------------------------------------
# fdxec.toml
# Sign-off configuration of the release: the base with its metal change
# ------------------------------------------------------------------------------

include = ["signoff/fdxec.limits.toml", "signoff/fdxec_common.toml"]
design  = "build/eco/design.json"

# The changed RTL's netlist, and the layout of make -f flow/flow.mk change
[files]
synth = "build/eco/synth/fdxec.v"
def   = "build/eco/layout/fdxec_final.def"
gds   = "build/eco/layout/fdxec_final.gds"

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/fdxec_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "the abandoned-transfer change uses spare cells of the base and changes only its wiring"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ------------------------------------------------------------------------------
# Abandoned-transfer case
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "fdxec_abandon_tb"
files    = ["tb/fakeram7_2048x39_model.sv", "tb/fdxec_abandon_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# Written by make views from the release layout and copied in by make views-update
[[rebuilt]]
committed = "views/fdxec.lef"
built     = "build/flow/views/fdxec.lef"

[[rebuilt]]
committed = "views/fdxec_slow.lib"
built     = "build/flow/views/fdxec_slow.lib"

[[rebuilt]]
committed = "views/fdxec_fast.lib"
built     = "build/flow/views/fdxec_fast.lib"

[[rebuilt]]
committed = "doc/pin_order.rst"
built     = "build/flow/views/pin_order.rst"

[[rebuilt]]
committed = "doc/port_arcs.rst"
built     = "build/flow/views/port_arcs.rst"
