# ------------------------------------------------------------------------------
# proof.mk
# Formal proof that the APB change keeps release 1.1's behaviour under APB's rule
# ------------------------------------------------------------------------------

# make prove-apb-rule        the two blocks proved equal under APB's rule for
#                            psel (PDR, unbounded); passes only on sby's PASS
# make prove-apb-rule-fault  the same proof, seen to fail twice: without the
#                            rule (a master that abandons) and on a wrong copy
#                            of the change; passes only if both fail
#
# The RTL carries the change; release 1.1's unit is rtl/ with the change
# (eco/fdxec_apb.patch) taken back out. Copies of the blocks, renamed, are
# made here in build/proof/src at each run and never committed. The note
# beside this file, Proof of the APB change under APB's rule, gives the
# statement.

PROOF_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PROOF_DIR   := $(PROOF_ROOT)/eco/proof
PROOF_BUILD := $(PROOF_ROOT)/build/proof
PROOF_SRC   := $(PROOF_BUILD)/src
SBY         ?= sby

# The changed block is the RTL's
PROOF_CHANGED := $(PROOF_ROOT)/rtl

# Release 1.1's RTL: the change reversed on a copy
REL11_BUILD := $(PROOF_ROOT)/build/rel11
REL11_RTL   := $(REL11_BUILD)/rtl
REL11_DONE  := $(REL11_BUILD)/done

$(REL11_DONE): $(wildcard $(PROOF_ROOT)/rtl/*.sv) $(PROOF_ROOT)/eco/fdxec_apb.patch
	rm -rf $(REL11_BUILD)
	mkdir -p $(REL11_RTL)
	cp $(PROOF_ROOT)/rtl/*.sv $(REL11_RTL)/
	patch -s -R -p1 -d $(REL11_BUILD) < $(PROOF_ROOT)/eco/fdxec_apb.patch
	! grep -q abandoned $(REL11_RTL)/fdxec_apb.sv
	touch $@

# The wrong copy of the change: abandoned is marked while psel is high, not low
PROOF_WRONG_FROM := (abandoned | ~psel);
PROOF_WRONG_TO   := (abandoned | psel);

.PHONY: prove-apb-rule prove-apb-rule-fault proof-sources

# Sources of the proof: release 1.1's block renamed fdxec_apb_rel, the changed
# one and its wrong copy renamed fdxec_apb_chg. Both share the other modules.
proof-sources: $(REL11_DONE)
	rm -rf $(PROOF_SRC)
	mkdir -p $(PROOF_SRC)
	for name in fdxec_sync.sv fdxec_clock_gate.sv; do \
	    cmp -s $(REL11_RTL)/$$name $(PROOF_CHANGED)/$$name || \
	        { echo "proof-sources: the change alters $$name, which the proof shares"; exit 1; }; \
	    cp $(PROOF_ROOT)/rtl/$$name $(PROOF_SRC)/; \
	done
	cp $(PROOF_DIR)/icg_model.sv $(PROOF_DIR)/fdxec_apb_miter.sv $(PROOF_SRC)/
	sed 's/^module fdxec_apb (/module fdxec_apb_rel (/' $(REL11_RTL)/fdxec_apb.sv \
	    > $(PROOF_SRC)/fdxec_apb_rel.sv
	sed 's/^module fdxec_apb (/module fdxec_apb_chg (/' $(PROOF_CHANGED)/fdxec_apb.sv \
	    > $(PROOF_SRC)/fdxec_apb_chg.sv
	sed 's/$(PROOF_WRONG_FROM)/$(PROOF_WRONG_TO)/' $(PROOF_SRC)/fdxec_apb_chg.sv \
	    > $(PROOF_SRC)/fdxec_apb_wrong.sv
	grep -q '^module fdxec_apb_rel (' $(PROOF_SRC)/fdxec_apb_rel.sv
	grep -q '^module fdxec_apb_chg (' $(PROOF_SRC)/fdxec_apb_chg.sv
	@! cmp -s $(PROOF_SRC)/fdxec_apb_chg.sv $(PROOF_SRC)/fdxec_apb_wrong.sv || \
	    { echo "proof-sources: the wrong copy was not made; the change no longer has '$(PROOF_WRONG_FROM)'"; exit 1; }
	cp $(PROOF_DIR)/apb_rule.sby $(PROOF_BUILD)/

# $(1) task. sby's own exit status is not used: the verdict is the first
# word of the task's status file, and the run time its third.
define proof_run
	rm -rf $(PROOF_BUILD)/apb_rule_$(1) $(PROOF_BUILD)/$(1).result $(PROOF_BUILD)/$(1).cex
	cd $(PROOF_BUILD) && { $(SBY) -f apb_rule.sby $(1) > $(1).log 2>&1 || true; }
	@test -r $(PROOF_BUILD)/apb_rule_$(1)/status || \
	    { echo "$(1): sby wrote no status; see $(PROOF_BUILD)/$(1).log"; exit 1; }
	@read verdict code seconds < $(PROOF_BUILD)/apb_rule_$(1)/status; \
	    echo "$(1): $$verdict in $$seconds s (abc pdr, multiclock on)" | tee $(PROOF_BUILD)/$(1).result
endef

# $(1) task: its counterexample, step by step, beside the verdict
define proof_trace
	@python3 $(PROOF_DIR)/cex_summary.py $(PROOF_BUILD)/apb_rule_$(1)/engine_0/trace.vcd \
	    > $(PROOF_BUILD)/$(1).cex || true
	@tail -n 1 $(PROOF_BUILD)/$(1).cex | sed 's/^/$(1): /'
endef

prove-apb-rule: proof-sources
	$(call proof_run,prove)
	@grep -q '^prove: PASS ' $(PROOF_BUILD)/prove.result || \
	    { echo "prove-apb-rule: no proof; see $(PROOF_BUILD)/prove.log"; exit 1; }
	@echo "prove-apb-rule: proved, the changed block equals release 1.1's under APB's rule for psel"

prove-apb-rule-fault: proof-sources
	$(call proof_run,abandon)
	$(call proof_trace,abandon)
	$(call proof_run,wrong)
	$(call proof_trace,wrong)
	@grep -q '^abandon: FAIL ' $(PROOF_BUILD)/abandon.result || \
	    { echo "prove-apb-rule-fault: the proof did not fail without APB's rule"; exit 1; }
	@grep -q '^wrong: FAIL ' $(PROOF_BUILD)/wrong.result || \
	    { echo "prove-apb-rule-fault: the proof did not fail on the wrong copy of the change"; exit 1; }
	@echo "prove-apb-rule-fault: the proof fails on both bad inputs (traces in $(PROOF_BUILD)/*.cex)"
