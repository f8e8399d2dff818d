# ------------------------------------------------------------------------------
# fdxec.toml
# Sign-off configuration of the 1.125 GHz grade
# ------------------------------------------------------------------------------

include = ["signoff/fdxec.limits.toml", "signoff/fdxec_common.toml", "signoff/fdxec_layout.toml"]
design  = "design.json"

# The same layout and constraints, with the core at the grade's 889 ps
[[mode]]
name = "func"
sdc  = ["constraints/fdxec_func.sdc"]
vars = { FDXEC_CORE_PERIOD = "889" }

[[mode]]
name = "shift"
sdc  = ["constraints/fdxec_shift.sdc"]
vars = { FDXEC_CORE_PERIOD = "889" }
