include tools/gate.mk

YOSYS ?= yosys
GATE_DIR := $(BUILD_DIR)/gate
GATE_TIMEOUT := 600
CUT_CHAIN ?= 5

# the routed netlist unless NETLIST is given, and the layout it was written from
GATE_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(BUILD_DIR)/final/$(TOP).v)
GATE_LAYOUT ?= $(patsubst $(GATE_DIR)/%,$(BUILD_DIR)/%,$(dir $(GATE_NETLIST)))$(TOP).def
GATE_RUN := $(GATE_DIR)/$(notdir $(patsubst %/,%,$(dir $(GATE_LAYOUT))))
SCAN_DEF := $(GATE_RUN)/scan_chains.def
SCAN_TABLE := $(GATE_RUN)/scan_chains.tsv

GATE_CELLS := $(GATE_DIR)/cells.v
GATE_SOURCES := tb/bcr_tb_pkg.sv tests/gate/gate_tb.sv tests/gate/sg13g2_slgcp_1.v $(GATE_CELLS) \
    $(wildcard tb/models/*.v)

.PHONY: gate gate-scan gate-scan-cut gate-bist gate-tap gate-status scan-def renew-scan-def
gate: gate-tap gate-bist gate-scan gate-scan-cut

# cells from Liberty, which leaves out the clock gate
$(GATE_CELLS): $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# placed netlist, until the routed one exists
$(GATE_DIR)/place/$(TOP).v: $(BUILD_DIR)/place/$(TOP).def tests/gate/netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DEF=$< NETLIST_OUT=$@ $(OPENROAD) -no_splash -exit tests/gate/netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || (tail -n 20 $(@D)/netlist.log; rm -f $@; false)

# scan definition, with its committed copy
$(SCAN_DEF) $(SCAN_TABLE) &: $(GATE_LAYOUT) scripts/scan_def.tcl flow/settings.tcl
	@mkdir -p $(@D)
	LAYOUT_DEF=$< SCAN_DEF=$(SCAN_DEF) SCAN_TABLE=$(SCAN_TABLE) $(OPENROAD) -no_splash -exit scripts/scan_def.tcl \
	    > $(@D)/scan_def.log 2>&1 || (tail -n 20 $(@D)/scan_def.log; rm -f $(SCAN_DEF) $(SCAN_TABLE); false)
	@tail -n 1 $(@D)/scan_def.log

# The committed copy is renewed only on request, and sign-off compares it with the one built from the final layout.
scan-def: $(SCAN_DEF)

renew-scan-def: $(SCAN_DEF)
	cp $< doc/scan_chains.def

# a bench run passes only on its own pass line
define gate_bench
	@mkdir -p $(dir $(2))
	timeout $(GATE_TIMEOUT) $(GATE_SIMULATE) +test=$(1) $(3) $(GATE_SOURCES) > $(2) 2>&1 \
	    || (tail -n 20 $(2); false)
	@grep "^gate $(1): " $(2)
	@grep -q "^gate $(1): pass$$" $(2)
endef

gate-tap: $(GATE_NETLIST) $(GATE_CELLS)
	$(call gate_bench,tap,$(GATE_RUN)/tap.log,$(GATE_NETLIST))

gate-bist: $(GATE_NETLIST) $(GATE_CELLS)
	$(call gate_bench,bist,$(GATE_RUN)/bist.log,$(GATE_NETLIST))

# the buffer-was-full bit of release 1.3 and later, so not part of gate
gate-status: $(GATE_NETLIST) $(GATE_CELLS)
	$(call gate_bench,status,$(GATE_RUN)/status.log,$(GATE_NETLIST))

gate-scan: $(GATE_NETLIST) $(GATE_CELLS) $(SCAN_TABLE)
	$(call gate_bench,scan,$(GATE_RUN)/scan.log,$(GATE_NETLIST) +scan_table=$(SCAN_TABLE))

# the scan bench must find a chain cut short by one flop, and no other
gate-scan-cut: $(GATE_NETLIST) $(GATE_CELLS) $(SCAN_TABLE)
	@mkdir -p $(GATE_RUN)/cut
	$(PYTHON) tests/gate/cut_chain.py $(GATE_NETLIST) $(SCAN_DEF) $(CUT_CHAIN) $(GATE_RUN)/cut/$(TOP).v
	! timeout $(GATE_TIMEOUT) $(GATE_SIMULATE) +test=scan $(GATE_RUN)/cut/$(TOP).v +scan_table=$(SCAN_TABLE) \
	    $(GATE_SOURCES) > $(GATE_RUN)/cut/scan.log 2>&1
	@grep "^gate scan: " $(GATE_RUN)/cut/scan.log | grep -v ", pattern out after [0-9]* cycles$$"
	@grep -q "^gate scan: failing chains $(CUT_CHAIN)$$" $(GATE_RUN)/cut/scan.log
