# ------------------------------------------------------------------------------
# supply.mk
# Supply pins of the LEF view against release 1.3
# ------------------------------------------------------------------------------

SUPPLY_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SUPPLY_DIR     := $(SUPPLY_ROOT)/build/flow/supply
SUPPLY_FAULT   := $(SUPPLY_DIR)/fault
# Release 1.3's commit as previous.mk names it, since a clone need not hold the tags
SUPPLY_RELEASE ?= $(PREVIOUS_COMMIT)
SUPPLY_OLD_LEF ?= $(SUPPLY_DIR)/fdxec_release_1_3.lef
SUPPLY_NEW_LEF ?= $(SUPPLY_ROOT)/build/flow/views/fdxec.lef
# One strap of the missing net at each core edge
SUPPLY_EXPECT  ?= 2
SUPPLY_CHECK   := python3 $(SUPPLY_ROOT)/scripts/supply_pins.py

# One M9 pitch of the kit
SUPPLY_STEP    := 0.08

# A VDD strap west of the first VSS strap of release 1.3, clear of it
SUPPLY_WEST    := 5.080 1.071 6.680 237.069

.PHONY: supply-release supply-pins supply-pins-release supply-pins-fault

supply-release:
	test -n "$(SUPPLY_RELEASE)"
	mkdir -p $(SUPPLY_DIR)
	git -C $(SUPPLY_ROOT) show $(SUPPLY_RELEASE):views/fdxec.lef > $(SUPPLY_DIR)/release.tmp
	mv $(SUPPLY_DIR)/release.tmp $(SUPPLY_OLD_LEF)

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# The new LEF is the one that make views writes; it is not built from here.
supply-pins: supply-release
	$(SUPPLY_CHECK) $(SUPPLY_OLD_LEF) $(SUPPLY_NEW_LEF) $(if $(SUPPLY_EXPECT),--expect-added $(SUPPLY_EXPECT)) \
	    > $(SUPPLY_DIR)/supply_pins.txt; status=$$?; cat $(SUPPLY_DIR)/supply_pins.txt; exit $$status

# ------------------------------------------------------------------------------
# Known inputs
# ------------------------------------------------------------------------------

# The release against itself, then with one VDD strap added near the west edge
supply-pins-release: supply-release
	mkdir -p $(SUPPLY_FAULT)
	$(SUPPLY_CHECK) $(SUPPLY_OLD_LEF) $(SUPPLY_OLD_LEF) --expect-added 0 > $(SUPPLY_FAULT)/same.txt; \
	    status=$$?; cat $(SUPPLY_FAULT)/same.txt; test $$status -eq 0
	grep -q "^supply_pins: PASS 44 old shapes kept, 0 added$$" $(SUPPLY_FAULT)/same.txt
	awk -v strap="$(SUPPLY_WEST)" '$$1 == "PIN" { pin = $$2 } \
	    { print } pin == "VDD" && $$1 == "LAYER" && $$2 == "M9" && !done { print "        RECT  " strap " ;"; done = 1 }' \
	    $(SUPPLY_OLD_LEF) > $(SUPPLY_FAULT)/west.lef
	$(SUPPLY_CHECK) $(SUPPLY_OLD_LEF) $(SUPPLY_FAULT)/west.lef --expect-added 1 > $(SUPPLY_FAULT)/west.txt; \
	    status=$$?; cat $(SUPPLY_FAULT)/west.txt; test $$status -eq 0
	grep -q "^  VDD    M9         5.080     1.071     6.680   237.069   1.600$$" $(SUPPLY_FAULT)/west.txt
	grep -q "^supply_pins: PASS 44 old shapes kept, 1 added$$" $(SUPPLY_FAULT)/west.txt
	@echo "supply-pins-release: the release passed against itself and with a west VDD strap"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Copies of the new LEF with the first VDD strap of the release moved by one
# pitch, with a VSS strap abutting it, with the macro one pitch wider and
# with a polygon in a supply port. Each must fail and name its fault. The
# moved strap still overlaps its old place, so only the exact compare sees it.
supply-pins-fault: supply-release
	rm -rf $(SUPPLY_FAULT)
	mkdir -p $(SUPPLY_FAULT)
	awk '$$1 == "PIN" { pin = $$2 } pin == "VDD" && $$1 == "RECT" { print $$2, $$3, $$4, $$5; exit }' \
	    $(SUPPLY_OLD_LEF) > $(SUPPLY_FAULT)/strap.txt
	test -s $(SUPPLY_FAULT)/strap.txt || { echo "supply-pins-fault: no VDD strap in $(SUPPLY_OLD_LEF)"; exit 2; }
	awk '{ printf "VDD M9 (%.3f %.3f %.3f %.3f)\n", $$1, $$2, $$3, $$4 }' $(SUPPLY_FAULT)/strap.txt \
	    > $(SUPPLY_FAULT)/strap_name.txt
	awk '{ printf "%.3f %.3f %.3f %.3f\n", $$3, $$2, $$3 + 0.8, $$4 }' $(SUPPLY_FAULT)/strap.txt \
	    > $(SUPPLY_FAULT)/abutting.txt

	# moved strap
	awk -v strap="$$(cat $(SUPPLY_FAULT)/strap.txt)" -v step=$(SUPPLY_STEP) '$$1 == "PIN" { pin = $$2 } \
	    pin == "VDD" && $$1 == "RECT" && $$2 " " $$3 " " $$4 " " $$5 == strap { \
	    $$2 = sprintf("%.3f", $$2 + step); $$4 = sprintf("%.3f", $$4 + step) } { print }' \
	    $(SUPPLY_NEW_LEF) > $(SUPPLY_FAULT)/moved.lef
	! cmp -s $(SUPPLY_NEW_LEF) $(SUPPLY_FAULT)/moved.lef
	$(SUPPLY_CHECK) $(SUPPLY_OLD_LEF) $(SUPPLY_FAULT)/moved.lef > $(SUPPLY_FAULT)/moved.txt; \
	    status=$$?; cat $(SUPPLY_FAULT)/moved.txt; test $$status -eq 1
	grep "^supply_pins: FAIL" $(SUPPLY_FAULT)/moved.txt | grep -qF "missing $$(cat $(SUPPLY_FAULT)/strap_name.txt)"

	# abutting strap of the other net
	awk -v strap="$$(cat $(SUPPLY_FAULT)/abutting.txt)" '$$1 == "PIN" { pin = $$2 } \
	    { print } pin == "VSS" && $$1 == "LAYER" && $$2 == "M9" && !done { print "        RECT  " strap " ;"; done = 1 }' \
	    $(SUPPLY_NEW_LEF) > $(SUPPLY_FAULT)/short.lef
	$(SUPPLY_CHECK) $(SUPPLY_OLD_LEF) $(SUPPLY_FAULT)/short.lef > $(SUPPLY_FAULT)/short.txt; \
	    status=$$?; cat $(SUPPLY_FAULT)/short.txt; test $$status -eq 1
	grep "^supply_pins: FAIL" $(SUPPLY_FAULT)/short.txt \
	    | grep -qF "shorted VSS M9 ($$(cat $(SUPPLY_FAULT)/abutting.txt)) to $$(cat $(SUPPLY_FAULT)/strap_name.txt)"

	# wider outline
	awk '$$1 == "SIZE" { $$2 = sprintf("%.3f", $$2 + 0.08) } { print }' $(SUPPLY_NEW_LEF) > $(SUPPLY_FAULT)/size.lef
	$(SUPPLY_CHECK) $(SUPPLY_OLD_LEF) $(SUPPLY_FAULT)/size.lef > $(SUPPLY_FAULT)/size.txt; test $$? -eq 1
	grep -q "^supply_pins: FAIL .*SIZE [0-9.]* BY [0-9.]* is " $(SUPPLY_FAULT)/size.txt

	# added count differs
	$(SUPPLY_CHECK) $(SUPPLY_OLD_LEF) $(SUPPLY_NEW_LEF) --expect-added 3 > $(SUPPLY_FAULT)/count.txt; test $$? -eq 1
	grep -q "^supply_pins: FAIL .* shapes added, 3 expected" $(SUPPLY_FAULT)/count.txt

	# polygon in a supply port, and a missing file
	awk '$$1 == "PIN" { pin = $$2 } \
	    { print } pin == "VDD" && $$1 == "LAYER" && !done { print "        POLYGON  5 5 6 5 6 6 ;"; done = 1 }' \
	    $(SUPPLY_NEW_LEF) > $(SUPPLY_FAULT)/polygon.lef
	$(SUPPLY_CHECK) $(SUPPLY_OLD_LEF) $(SUPPLY_FAULT)/polygon.lef 2> $(SUPPLY_FAULT)/polygon.txt; test $$? -eq 2
	grep -q ":[0-9]*: PORT line of supply pin VDD not understood: POLYGON" $(SUPPLY_FAULT)/polygon.txt
	$(SUPPLY_CHECK) $(SUPPLY_OLD_LEF) $(SUPPLY_FAULT)/no_such.lef; test $$? -eq 2
	@echo "supply-pins-fault: the check failed on every bad input, as it must"
