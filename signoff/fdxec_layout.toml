# ------------------------------------------------------------------------------
# fdxec_layout.toml
# The one layout that both grades sign off
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth/fdxec.v"
def   = "build/flow/fdxec_final.def"
gds   = "build/flow/fdxec_final.gds"

# ------------------------------------------------------------------------------
# Release 1.3's slot
# ------------------------------------------------------------------------------

# Release 1.3's final layout, rebuilt from its commit by make previous-layout
[frozen]
start  = "build/rel13/fdxec_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the block drops into release 1.3's slot with its outline, signal pins and pin order; the supply grid gains straps at the core edges, and cells and wiring are laid out anew, so the base layers are not kept"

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

# Written by make views from the final layout and copied in by make views-update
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

# Hand-off SDC of each grade, mode and corner
[[rebuilt]]
committed = "views/sdc/fdxec_1250_func_slow.sdc"
built     = "build/flow/views/fdxec_1250_func_slow.sdc"

[[rebuilt]]
committed = "views/sdc/fdxec_1250_func_fast.sdc"
built     = "build/flow/views/fdxec_1250_func_fast.sdc"

[[rebuilt]]
committed = "views/sdc/fdxec_1250_shift_slow.sdc"
built     = "build/flow/views/fdxec_1250_shift_slow.sdc"

[[rebuilt]]
committed = "views/sdc/fdxec_1250_shift_fast.sdc"
built     = "build/flow/views/fdxec_1250_shift_fast.sdc"

[[rebuilt]]
committed = "views/sdc/fdxec_1125_func_slow.sdc"
built     = "build/flow/views/fdxec_1125_func_slow.sdc"

[[rebuilt]]
committed = "views/sdc/fdxec_1125_func_fast.sdc"
built     = "build/flow/views/fdxec_1125_func_fast.sdc"

[[rebuilt]]
committed = "views/sdc/fdxec_1125_shift_slow.sdc"
built     = "build/flow/views/fdxec_1125_shift_slow.sdc"

[[rebuilt]]
committed = "views/sdc/fdxec_1125_shift_fast.sdc"
built     = "build/flow/views/fdxec_1125_shift_fast.sdc"
