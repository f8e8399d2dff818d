# ------------------------------------------------------------------------------
# fdxec.toml
# Sign-off configuration of the receive port
# ------------------------------------------------------------------------------

include = "signoff/fdxec.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/fdxec.v"
def   = "build/flow/fdxec_final.def"
gds   = "build/flow/fdxec_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's model ORs each write into the old word
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39_model.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fdxec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdxec_shift.sdc"]
