# Bad input for check_clocks and check_scan_enable, made from the final layout by tests/cases/delayed_layout.tcl.
# Each target passes only when its check fails on the pins that the case lists in chosen.txt.
CASE_CLOCKS_DIR := $(BUILD_DIR)/cases/clocks
CASE_CLOCKS_LAYOUT ?= $(BUILD_DIR)/final/$(TOP).def
CASE_CLOCKS_TABLE := $(CASE_CLOCKS_DIR)/clocks.func.txt
CASE_SCAN_ENABLE_TABLE := $(CASE_CLOCKS_DIR)/scan_enable.txt
CASE_CHOSEN := $(CASE_CLOCKS_DIR)/chosen.txt

.PHONY: check-cases-clocks check-cases-scan-enable check-cases-clock-room

$(CASE_CLOCKS_DIR)/$(TOP).def: $(CASE_CLOCKS_LAYOUT) tests/cases/delayed_layout.tcl
	@mkdir -p $(CASE_CLOCKS_DIR)
	LAYOUT_DEF=$(CASE_CLOCKS_LAYOUT) CASE_DIR=$(CASE_CLOCKS_DIR) $(CHECK_OPENROAD) tests/cases/delayed_layout.tcl \
	    > $(CASE_CLOCKS_DIR)/case.log 2>&1 || (tail -n 20 $(CASE_CLOCKS_DIR)/case.log; rm -f $@; false)

$(CASE_CLOCKS_DIR)/$(TOP).spef: $(CASE_CLOCKS_DIR)/$(TOP).def scripts/layout_views.tcl scripts/spef_scale.py \
    flow/settings.tcl
	LAYOUT_DEF=$< VIEWS_DIR=$(CASE_CLOCKS_DIR) PYTHON=$(PYTHON) $(CHECK_OPENROAD) scripts/layout_views.tcl \
	    > $(CASE_CLOCKS_DIR)/views.log 2>&1 || (tail -n 20 $(CASE_CLOCKS_DIR)/views.log; rm -f $@; false)

# A FAIL line of the table, at one corner and of one kind, must hold the text given: expect corner kind text.
CASE_EXPECT = expect() { grep "^FAIL $$1: $$2" $$table | grep -qF "$$3" \
    || { echo "$@: no FAIL line at $$1 for $$2 with '$$3'"; exit 1; }; }

# insertion and skew at the delayed flop, and the RAM bound at the delayed RAM pin, at every corner
check-cases-clocks: $(CASE_CLOCKS_DIR)/$(TOP).spef
	@rm -f $(CASE_CLOCKS_TABLE)
	@if LAYOUT_DEF=$(CASE_CLOCKS_DIR)/$(TOP).def VIEWS_DIR=$(CASE_CLOCKS_DIR) CLOCK_MODE=func \
	    CLOCK_TABLE=$(CASE_CLOCKS_TABLE) $(CHECK_OPENROAD) scripts/check_clocks.tcl \
	    > $(CASE_CLOCKS_DIR)/clocks.func.log 2>&1; then \
	    cat $(CASE_CLOCKS_TABLE); echo "$@: check_clocks passed the delayed layout"; false; fi
	@test -s $(CASE_CLOCKS_TABLE) || (grep -v '^\[INFO' $(CASE_CLOCKS_DIR)/clocks.func.log | tail -n 20; \
	    echo "$@: check_clocks stopped without its table"; false)
	@cat $(CASE_CLOCKS_TABLE)
	@table=$(CASE_CLOCKS_TABLE); $(CASE_EXPECT); \
	flop=$$(sed -n 's/^clock //p' $(CASE_CHOSEN)); ram=$$(sed -n 's/^ram //p' $(CASE_CHOSEN)); \
	test -n "$$flop" && test -n "$$ram" || { echo "$@: no pins in $(CASE_CHOSEN)"; exit 1; }; \
	for corner in slow fast typical; do \
	    expect "func $$corner" "insertion " " at $$flop, limit "; \
	    expect "func $$corner" "skew " " and $$flop, limit "; \
	    expect "func $$corner" "[0-9]* RAM clock pins are outside" "such as $$ram at -"; \
	done; \
	echo "$@: check_clocks fails on insertion, skew and the RAM bound at the delayed pins"

# delay at the delayed scan flop and slew on the flattened branch, at slow and typical
check-cases-scan-enable: $(CASE_CLOCKS_DIR)/$(TOP).spef
	@rm -f $(CASE_SCAN_ENABLE_TABLE)
	@if LAYOUT_DEF=$(CASE_CLOCKS_DIR)/$(TOP).def VIEWS_DIR=$(CASE_CLOCKS_DIR) \
	    SCAN_ENABLE_TABLE=$(CASE_SCAN_ENABLE_TABLE) $(CHECK_OPENROAD) scripts/check_scan_enable.tcl \
	    > $(CASE_CLOCKS_DIR)/scan_enable.log 2>&1; then \
	    cat $(CASE_SCAN_ENABLE_TABLE); echo "$@: check_scan_enable passed the delayed layout"; false; fi
	@test -s $(CASE_SCAN_ENABLE_TABLE) || (grep -v '^\[INFO' $(CASE_CLOCKS_DIR)/scan_enable.log | tail -n 20; \
	    echo "$@: check_scan_enable stopped without its table"; false)
	@cat $(CASE_SCAN_ENABLE_TABLE)
	@table=$(CASE_SCAN_ENABLE_TABLE); $(CASE_EXPECT); \
	scan=$$(sed -n 's/^scan //p' $(CASE_CHOSEN)); net=$$(sed -n 's/^branch_net //p' $(CASE_CHOSEN)); \
	test -n "$$scan" && test -n "$$net" || { echo "$@: no pins in $(CASE_CHOSEN)"; exit 1; }; \
	for corner in slow typical; do \
	    expect $$corner "delay " " to $$scan ("; \
	    expect $$corner "slew " " on net $$net, "; \
	done; \
	echo "$@: check_scan_enable fails on delay and slew at the changed pins"

# clock room on the placed layout, which has no tree: every register clock pin is on no leaf
CASE_ROOM_DIR := $(BUILD_DIR)/cases/clock_room
check-cases-clock-room:
	@mkdir -p $(CASE_ROOM_DIR)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CASE_ROOM_DIR)/views/$(TOP).spef CHECK_LAYOUT_DIR=$(BUILD_DIR)/place \
	    CHECKS_DIR=$(CASE_ROOM_DIR)/views
	@if LAYOUT_DEF=$(BUILD_DIR)/place/$(TOP).def VIEWS_DIR=$(CASE_ROOM_DIR)/views CLOCK_ROOM_DIR=$(CASE_ROOM_DIR) \
	    PYTHON=$(PYTHON) $(CHECK_OPENROAD) scripts/clock_room.tcl > $(CASE_ROOM_DIR)/clock_room.log 2>&1; then \
	    echo "$@: clock_room passed a layout without a clock tree"; false; fi
	@grep -q '^FAIL [0-9]* register clock pins are on no leaf' $(CASE_ROOM_DIR)/clock_room.log \
	    || { tail -n 20 $(CASE_ROOM_DIR)/clock_room.log; echo "$@: no FAIL line for the pins on no leaf"; false; }
	@grep '^FAIL\|^clock_room:' $(CASE_ROOM_DIR)/clock_room.log
	@echo "$@: clock_room fails on the layout without a tree"

# The case's views with one corner's parasitics broken: left out, empty, or the extraction as it is, which both
# checks once read at every corner. Each check must stop on that corner before it times anything.
CASE_PARASITICS_DIR := $(CASE_CLOCKS_DIR)/parasitics
CASE_PARASITICS := missing empty unscaled
.PHONY: check-cases-parasitics $(addprefix check-cases-parasitics-,$(CASE_PARASITICS))

check-cases-parasitics: $(addprefix check-cases-parasitics-,$(CASE_PARASITICS))

check-cases-parasitics-missing: CASE_BREAK = rm $(TOP)_fast.spef
check-cases-parasitics-missing: CASE_STOP = no parasitics for the fast corner, \
    $(CASE_PARASITICS_DIR)/missing/$(TOP)_fast.spef is missing
check-cases-parasitics-empty: CASE_BREAK = rm $(TOP)_typical.spef && touch $(TOP)_typical.spef
check-cases-parasitics-empty: CASE_STOP = no parasitics for the typical corner, \
    $(CASE_PARASITICS_DIR)/empty/$(TOP)_typical.spef is empty
check-cases-parasitics-unscaled: CASE_BREAK = rm $(TOP)_slow.spef && ln -s $(TOP).spef $(TOP)_slow.spef
check-cases-parasitics-unscaled: CASE_STOP = $(CASE_PARASITICS_DIR)/unscaled/$(TOP)_slow.spef holds 1.000 times \
    the extraction where the slow corner's factor is

$(addprefix check-cases-parasitics-,$(CASE_PARASITICS)): check-cases-parasitics-%: $(CASE_CLOCKS_DIR)/$(TOP).spef
	@rm -rf $(CASE_PARASITICS_DIR)/$* && mkdir -p $(CASE_PARASITICS_DIR)/$*
	@views=$(abspath $(CASE_CLOCKS_DIR)); cd $(CASE_PARASITICS_DIR)/$* \
	    && ln -s $$views/$(TOP).spef $$views/$(TOP)_*.spef $$views/$(TOP).v $$views/parasitics.txt . && $(CASE_BREAK)
	@views=$(CASE_PARASITICS_DIR)/$*; for check in clocks scan_enable; do \
	    if LAYOUT_DEF=$(CASE_CLOCKS_DIR)/$(TOP).def VIEWS_DIR=$$views CLOCK_MODE=func \
	        CLOCK_TABLE=$$views/clocks.func.txt SCAN_ENABLE_TABLE=$$views/scan_enable.txt \
	        $(CHECK_OPENROAD) scripts/check_$$check.tcl > $$views/$$check.log 2>&1; then \
	        echo "$@: check_$$check passed with the broken parasitics"; exit 1; fi; \
	    grep -F "check_$$check: $(CASE_STOP)" $$views/$$check.log || { tail -n 5 $$views/$$check.log; \
	        echo "$@: check_$$check did not stop with: $(CASE_STOP)"; exit 1; }; \
	done; \
	echo "$@: check_clocks and check_scan_enable stop on the broken corner"
