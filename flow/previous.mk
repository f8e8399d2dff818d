# ------------------------------------------------------------------------------
# previous.mk
# Release 1.3's final layout, rebuilt from its commit
# ------------------------------------------------------------------------------

PREVIOUS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PREVIOUS_COMMIT := a4cc00bb178e4a7a1467c0dccf3562d1e5012fcf
PREVIOUS_DIR    := $(PREVIOUS_ROOT)/build/rel13
PREVIOUS_DEF    := $(PREVIOUS_DIR)/fdxec_final.def

.PHONY: previous-layout

previous-layout: $(PREVIOUS_DEF)

# The files of release 1.3 (tag v1.3) are unpacked from the repository and
# laid out by their own make, from synthesis to the ECO stage, at the six
# threads at which that layout repeats. The parent's make variables are kept
# out of it.
$(PREVIOUS_DEF):
	rm -rf $(PREVIOUS_DIR)
	mkdir -p $(PREVIOUS_DIR)/src
	git -C $(PREVIOUS_ROOT) archive $(PREVIOUS_COMMIT) | tar -x -C $(PREVIOUS_DIR)/src
	cd $(PREVIOUS_DIR)/src && env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL \
	    $(MAKE) -f flow/flow.mk eco FLOW_CORES=6 > $(PREVIOUS_DIR)/make.log 2>&1 || (tail -30 $(PREVIOUS_DIR)/make.log; exit 1)
	cp $(PREVIOUS_DIR)/src/build/flow/fdxec_final.def $@
