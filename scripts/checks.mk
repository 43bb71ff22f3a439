# CHECK_LAYOUT_DIR may name another folder that holds $(TOP).def and $(TOP).gds, such as build/place. Every
# check runs each time it is asked for.
CHECK_LAYOUT_DIR ?= $(BUILD_DIR)/final
CHECKS_DIR ?= $(BUILD_DIR)/checks
SIGNOFF_IR_DIR ?= $(BUILD_DIR)/signoff/$(TOP)/ir
CHECK_DEF = $(CHECK_LAYOUT_DIR)/$(TOP).def
CHECK_GDS = $(CHECK_LAYOUT_DIR)/$(TOP).gds
CHECK_MODES := func shift capture bist
CHECK_OPENROAD = $(OPENROAD) -threads 1 -no_splash -exit
export PDK_ROOT

CHECKS := check-clocks check-scan-enable check-hold check-scan check-floorplan check-density check-power check-topmetal2
.PHONY: checks $(CHECKS) check-power-runs check-spares check-clock-room $(addprefix check-clocks-,$(CHECK_MODES))

# all checks, each to its end
checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(CHECKS)

# netlist and parasitics of the layout, with each corner's parasitics beside them
$(CHECKS_DIR)/$(TOP).spef: $(CHECK_DEF) scripts/layout_views.tcl scripts/spef_scale.py flow/settings.tcl
	@mkdir -p $(CHECKS_DIR)
	LAYOUT_DEF=$(CHECK_DEF) VIEWS_DIR=$(CHECKS_DIR) PYTHON=$(PYTHON) $(CHECK_OPENROAD) scripts/layout_views.tcl \
	    > $(CHECKS_DIR)/views.log 2>&1 || (tail -n 20 $(CHECKS_DIR)/views.log; rm -f $@; false)

$(CHECKS_DIR)/$(TOP).v: $(CHECKS_DIR)/$(TOP).spef

# clock tree, one mode a job
check-clocks: $(addprefix check-clocks-,$(CHECK_MODES))
	@cat $(foreach mode,$(CHECK_MODES),$(CHECKS_DIR)/clocks.$(mode).txt)

$(addprefix check-clocks-,$(CHECK_MODES)): check-clocks-%: $(CHECKS_DIR)/$(TOP).spef
	@rm -f $(CHECKS_DIR)/clocks.$*.txt
	LAYOUT_DEF=$(CHECK_DEF) VIEWS_DIR=$(CHECKS_DIR) CLOCK_MODE=$* CLOCK_TABLE=$(CHECKS_DIR)/clocks.$*.txt \
	    $(CHECK_OPENROAD) scripts/check_clocks.tcl > $(CHECKS_DIR)/clocks.$*.log 2>&1 \
	    || (grep -v '^\[INFO' $(CHECKS_DIR)/clocks.$*.log | tail -n 30; false)

# scan enable from the port to every load, each corner
check-scan-enable: $(CHECKS_DIR)/$(TOP).spef
	@rm -f $(CHECKS_DIR)/scan_enable.txt
	LAYOUT_DEF=$(CHECK_DEF) VIEWS_DIR=$(CHECKS_DIR) SCAN_ENABLE_TABLE=$(CHECKS_DIR)/scan_enable.txt \
	    $(CHECK_OPENROAD) scripts/check_scan_enable.tcl > $(CHECKS_DIR)/scan_enable.log 2>&1 \
	    || (grep -v '^\[INFO' $(CHECKS_DIR)/scan_enable.log | tail -n 30; false)
	@cat $(CHECKS_DIR)/scan_enable.txt

check-hold:
	$(PYTHON) scripts/check_hold.py $(CHECK_DEF)

check-scan:
	$(PYTHON) scripts/check_scan.py $(CHECK_DEF)

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(CHECK_LAYOUT_DIR) --final

# cell density by region at placement, before the tree and the repairs
check-density:
	$(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/place --placed --density

check-topmetal2:
	$(PYTHON) scripts/check_topmetal2.py $(CHECK_GDS) --top $(TOP)

# Activity of the testbench's runs on the layout's netlist. The simulator's command comes from the tool include
# as SIMULATE_ACTIVITY, which takes the variables below.
BENCH_FILES := tb/bcr_tb_pkg.sv tb/bcr_tb.sv
RAM_MODELS := $(foreach ram,$(RAM_MASTERS),tb/models/$(ram).v)
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
ACTIVITY_RUNS := workload bist
ACTIVITY_SCOPE := bcr_tb.dut
.PRECIOUS: $(CHECKS_DIR)/%.saif

$(CHECKS_DIR)/%.saif: ACTIVITY_NETLIST = $(CHECKS_DIR)/$(TOP).v
$(CHECKS_DIR)/%.saif: ACTIVITY_RUN = test=$*
$(CHECKS_DIR)/%.saif: ACTIVITY_FILE = $@
$(CHECKS_DIR)/%.saif: $(CHECKS_DIR)/$(TOP).v $(BENCH_FILES) $(RAM_MODELS)
	@test -n "$(SIMULATE_ACTIVITY)" || (echo "checks: the tool include defines no SIMULATE_ACTIVITY"; false)
	$(SIMULATE_ACTIVITY) > $(CHECKS_DIR)/$*.sim.log 2>&1 || (tail -n 20 $(CHECKS_DIR)/$*.sim.log; rm -f $@; false)
	@grep -q '^BENCH PASS' $(CHECKS_DIR)/$*.sim.log || (echo "checks: the $* run failed on the netlist"; rm -f $@; false)

# power of each run, and the drop and current density of the sign-off run's ir files at the heavier one
$(CHECKS_DIR)/workload.power: POWER_MODE := func
$(CHECKS_DIR)/bist.power: POWER_MODE := bist
$(CHECKS_DIR)/%.power: $(CHECKS_DIR)/%.saif $(CHECKS_DIR)/$(TOP).spef scripts/workload_power.tcl
	LAYOUT_DEF=$(CHECK_DEF) VIEWS_DIR=$(CHECKS_DIR) POWER_MODE=$(POWER_MODE) ACTIVITY=$< POWER_FILE=$@ \
	    $(CHECK_OPENROAD) scripts/workload_power.tcl > $(CHECKS_DIR)/$*.power.log 2>&1 \
	    || (tail -n 20 $(CHECKS_DIR)/$*.power.log; rm -f $@; false)

# the netlist runs alone, which make signoff starts ahead of the sign-off's drop analysis
check-power-runs: $(foreach run,$(ACTIVITY_RUNS),$(CHECKS_DIR)/$(run).power)

check-power: $(foreach run,$(ACTIVITY_RUNS),$(CHECKS_DIR)/$(run).power)
	$(PYTHON) scripts/check_power.py $(SIGNOFF_IR_DIR) $(CHECK_DEF) \
	    --workload-power $(CHECKS_DIR)/workload.power --bist-power $(CHECKS_DIR)/bist.power

# release 1.2's spare cells: clusters, mix, ties, reach and area, with the do-not-touch marks of the layout stage
check-spares:
	$(PYTHON) scripts/check_spares.py $(CHECK_DEF) --marks $(CHECK_LAYOUT_DIR)/do_not_touch.txt

# clock leaves with room under the fanout limit, and the slew at typical that one more flop would give, for each
# spare cluster
check-clock-room: $(CHECKS_DIR)/$(TOP).spef
	LAYOUT_DEF=$(CHECK_DEF) VIEWS_DIR=$(CHECKS_DIR) CLOCK_ROOM_DIR=$(CHECKS_DIR)/clock_room PYTHON=$(PYTHON) \
	    $(CHECK_OPENROAD) scripts/clock_room.tcl > $(CHECKS_DIR)/clock_room.log 2>&1 \
	    || (grep -v '^\[INFO' $(CHECKS_DIR)/clock_room.log | tail -n 30; false)
	@grep -v '^\[INFO' $(CHECKS_DIR)/clock_room.log | tail -n 40
