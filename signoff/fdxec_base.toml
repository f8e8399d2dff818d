# ------------------------------------------------------------------------------
# fdxec_base.toml
# Sign-off configuration of the base layout with spare cells
# ------------------------------------------------------------------------------

include = ["signoff/fdxec.limits.toml", "signoff/fdxec_common.toml"]
design  = "design.json"

# Built by make -f flow/flow.mk eco, from the routed block
[files]
synth = "build/flow/synth/fdxec.v"
def   = "build/flow/fdxec_final.def"
gds   = "build/flow/fdxec_final.gds"
