# ------------------------------------------------------------------------------
# previous.mk
# Release 1.2's final layout, rebuilt from its commit
# ------------------------------------------------------------------------------

PREVIOUS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PREVIOUS_COMMIT := d1e11b9ca40c425a530297936a08469376d41fba
PREVIOUS_DIR    := $(PREVIOUS_ROOT)/build/rel12
PREVIOUS_DEF    := $(PREVIOUS_DIR)/fdxec_final.def

.PHONY: previous-layout

previous-layout: $(PREVIOUS_DEF)

# The files of release 1.2 (tag v1.2) are unpacked from the repository and
# laid out by their own make, at the six threads at which that layout
# repeats. The parent's make variables are kept out of it.
$(PREVIOUS_DEF):
	rm -rf $(PREVIOUS_DIR)
	mkdir -p $(PREVIOUS_DIR)/src
	git -C $(PREVIOUS_ROOT) archive $(PREVIOUS_COMMIT) | tar -x -C $(PREVIOUS_DIR)/src
	cd $(PREVIOUS_DIR)/src && env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL \
	    $(MAKE) change FLOW_CORES=6 > $(PREVIOUS_DIR)/make.log 2>&1 || (tail -30 $(PREVIOUS_DIR)/make.log; exit 1)
	cp $(PREVIOUS_DIR)/src/build/eco/layout/fdxec_final.def $@
