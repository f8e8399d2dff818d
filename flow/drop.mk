# ------------------------------------------------------------------------------
# drop.mk
# Cells and stack distances at the static-drop spots
# ------------------------------------------------------------------------------

DROP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DROP_DIR     := $(DROP_ROOT)/build/drop
DROP_FAULT   := $(DROP_DIR)/fault

.PHONY: drop-spots drop-spots-fault

# Sign-off folder, the DEF that it read, and the places to look at: points
# as X,Y or X,Y,NET, instance patterns, and boxes as X0,Y0,X1,Y1 with an
# optional pattern after them, in um
DROP_SIGNOFF ?= $(DROP_ROOT)/build/signoff/fdxec_1250_whole
DROP_IR      ?= $(DROP_SIGNOFF)/ir
DROP_POWER   ?= $(DROP_SIGNOFF)/power/instances.tsv
DROP_DEF     ?= $(DROP_ROOT)/build/flow/fdxec_final.def
DROP_POINTS  ?=
DROP_WORST   ?= u_thru.first_*
DROP_BOXES   ?=
DROP_RADIUS  ?= 3
DROP_RUN     ?=
DROP_OUT     ?= $(DROP_DIR)/drop_spots.rst

# The drop analysis adds the grade's SRAM power to the power table's own
# figure, so the same value must be given here: 5.6 mW at 1.25 GHz, 5 mW at
# 1.125 GHz.
DROP_MACRO_MW ?= fakeram7_2048x39=5.6

DROP_ARGS = $(foreach point,$(DROP_POINTS),--point $(point)) \
            $(foreach pattern,$(DROP_WORST),--worst-of '$(pattern)') \
            $(foreach box,$(DROP_BOXES),--worst-in '$(box)') \
            --radius $(DROP_RADIUS) --macro-mw $(DROP_MACRO_MW) --run '$(DROP_RUN)'

drop-spots:
	mkdir -p $(dir $(DROP_OUT))
	python3 $(DROP_ROOT)/scripts/drop_spots.py $(DROP_IR) $(DROP_POWER) $(DROP_DEF) $(DROP_ARGS) \
	    > $(DROP_OUT); status=$$?; head -12 $(DROP_OUT); test $$status -eq 0

# The tables must fail on a voltage that is no number, on a table that lost
# its voltage column, and on a missing folder.
drop-spots-fault:
	rm -rf $(DROP_FAULT) && mkdir -p $(DROP_FAULT)/voltage $(DROP_FAULT)/column
	cp $(DROP_IR)/VDD.voltage.csv $(DROP_IR)/VSS.voltage.csv $(DROP_FAULT)/voltage/
	sed -i '100s/,[^,]*$$/,n\/a/' $(DROP_FAULT)/voltage/VSS.voltage.csv
	! cmp -s $(DROP_IR)/VSS.voltage.csv $(DROP_FAULT)/voltage/VSS.voltage.csv
	cp $(DROP_IR)/VDD.voltage.csv $(DROP_IR)/VSS.voltage.csv $(DROP_FAULT)/column/
	sed -i '1s/,Voltage$$/,Volts/' $(DROP_FAULT)/column/VDD.voltage.csv
	! cmp -s $(DROP_IR)/VDD.voltage.csv $(DROP_FAULT)/column/VDD.voltage.csv
	for bad in voltage column; do \
	    python3 $(DROP_ROOT)/scripts/drop_spots.py $(DROP_FAULT)/$$bad $(DROP_POWER) $(DROP_DEF) \
	        > $(DROP_FAULT)/$$bad.log; status=$$?; grep "^drop_spots: FAIL" $(DROP_FAULT)/$$bad.log; \
	        test $$status -eq 1 || exit 1; \
	done
	grep -q "^drop_spots: FAIL .*voltage/VSS.voltage.csv:100: 'n/a' is not a number" $(DROP_FAULT)/voltage.log
	grep -q "^drop_spots: FAIL .*column/VDD.voltage.csv:1: no column Voltage" $(DROP_FAULT)/column.log
	python3 $(DROP_ROOT)/scripts/drop_spots.py $(DROP_FAULT)/no_such $(DROP_POWER) $(DROP_DEF) \
	    2> $(DROP_FAULT)/missing.log; test $$? -eq 2
	grep -q "cannot read .*no_such/VDD.voltage.csv" $(DROP_FAULT)/missing.log
	@echo "drop-spots-fault: the tables failed on every bad input, as they must"
