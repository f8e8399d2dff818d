# ------------------------------------------------------------------------------
# fdxec_1250.toml
# Sign-off configuration of the 1.25 GHz grade
# ------------------------------------------------------------------------------

include = ["signoff/fdxec_1250.limits.toml", "signoff/fdxec_common.toml", "signoff/fdxec_layout.toml"]
design  = "design.json"

# The layout's constraints run the core at 800 ps
[[mode]]
name = "func"
sdc  = ["constraints/fdxec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdxec_shift.sdc"]

# The workload for power and drop runs at the grade's period
[power]
workload = "test=workload +period_ns=0.8"
