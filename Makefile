TOP := tabouret_bcr
BUILD_DIR ?= build
PYTHON ?= python3
OPENROAD ?= openroad

# kit
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RAM_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

include tools/tools.mk

# synthesis, floorplan and placement
NPRED ?= 10
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_SETTINGS := flow/settings.tcl

SYNTH_DIR := $(BUILD_DIR)/synth
FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
PLACE_DIR := $(BUILD_DIR)/place
NETLIST ?= $(SYNTH_DIR)/$(TOP).v

STAMP = $(PYTHON) scripts/stamp.py
export TOP NPRED PLATFORM_DIR SRAM_DIR RAM_MASTERS RTL_FILES SYNTH_DIR NETLIST FLOORPLAN_DIR PLACE_DIR

.PHONY: synth floorplan place FORCE
synth: $(SYNTH_DIR)/$(TOP).v
floorplan: $(FLOORPLAN_DIR)/$(TOP).odb
place: $(PLACE_DIR)/$(TOP).odb

$(SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILES) $(TOOL_FILES) -- NPRED=$(NPRED)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -n 30 $(SYNTH_DIR)/synth.log; false)

$(FLOORPLAN_DIR)/inputs.sha: FORCE | $(NETLIST)
	@$(STAMP) $@ $(NETLIST) $(SDC_FILES) $(TOOL_FILES) $(FLOW_SETTINGS) \
	    flow/floorplan.tcl flow/scan_swap.tcl flow/rams.tcl flow/pins.tcl flow/grid.tcl

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	$(PLACE_AND_ROUTE) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || (tail -n 30 $(FLOORPLAN_DIR)/floorplan.log; rm -f $@; false)
	@cmp -s $(FLOORPLAN_DIR)/pin_order.tsv flow/pin_order.tsv || cp $(FLOORPLAN_DIR)/pin_order.tsv flow/pin_order.tsv
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_DIR) || (rm -f $@; false)
	LAYOUT_DEF=$(FLOORPLAN_DIR)/$(TOP).def LAYOUT_IMAGE=$(FLOORPLAN_DIR)/floorplan.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(FLOORPLAN_DIR)/image.log 2>&1

$(PLACE_DIR)/inputs.sha: FORCE | $(FLOORPLAN_DIR)/$(TOP).odb
	@$(STAMP) $@ $(FLOORPLAN_DIR)/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(FLOW_SETTINGS) flow/place.tcl flow/scan_chains.tcl flow/fanout_trees.tcl

$(PLACE_DIR)/$(TOP).odb: $(PLACE_DIR)/inputs.sha
	$(PLACE_AND_ROUTE) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || (tail -n 30 $(PLACE_DIR)/place.log; rm -f $@; false)
	$(PYTHON) scripts/check_floorplan.py $(PLACE_DIR) --placed || (rm -f $@; false)
	LAYOUT_DEF=$(PLACE_DIR)/$(TOP).def LAYOUT_IMAGE=$(PLACE_DIR)/place.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(PLACE_DIR)/image.log 2>&1
