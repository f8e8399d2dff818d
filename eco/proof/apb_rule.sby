# ------------------------------------------------------------------------------
# apb_rule.sby
# Release 1.1's APB block against the changed one, under APB's rule for psel
# ------------------------------------------------------------------------------

# Run by eco/proof/proof.mk in build/proof/, where src/ holds the renamed
# copies of the two blocks and the wrong copy of the change.
#   prove    the proof: PDR, unbounded
#   abandon  assumption 3 (APB's rule for psel) left out: a master that
#            abandons. Must fail.
#   wrong    a wrong copy of the change, abandoned marked while psel is high
#            instead of low. Must fail.

[tasks]
prove
abandon
wrong

# The three tasks run the same engine on the same model; only the input
# differs.
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
abandon: read_slang -D NO_APB_RULE --top fdxec_apb_miter fdxec_sync.sv fdxec_clock_gate.sv icg_model.sv fdxec_apb_rel.sv fdxec_apb_chg.sv fdxec_apb_miter.sv
prove: read_slang --top fdxec_apb_miter fdxec_sync.sv fdxec_clock_gate.sv icg_model.sv fdxec_apb_rel.sv fdxec_apb_chg.sv fdxec_apb_miter.sv
wrong: read_slang --top fdxec_apb_miter fdxec_sync.sv fdxec_clock_gate.sv icg_model.sv fdxec_apb_rel.sv fdxec_apb_wrong.sv fdxec_apb_miter.sv
prep -top fdxec_apb_miter

[files]
src/fdxec_sync.sv
src/fdxec_clock_gate.sv
src/icg_model.sv
src/fdxec_apb_rel.sv
src/fdxec_apb_miter.sv
~wrong: src/fdxec_apb_chg.sv
wrong: src/fdxec_apb_wrong.sv
