# Release 1.1: the trigger-only bit, made as an ECO on release 1.0's final layout. The 1.0 sources and
# scripts stay as they are. The patches below are applied to a copy of them, and the layout stage edits
# a copy of 1.0's final database.
ECO1 := eco1
ECO1_DIR := $(BUILD_DIR)/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch) eco/gate.patch
ECO1_COPIED := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst tb/models/*.v) \
    $(wildcard model/*.py model/*.rst) tests/test_model.py tests/gate/gate_tb.sv
export ECO1_DIR ECO1_SRC

.PHONY: eco1-sources
eco1-sources: $(ECO1_DIR)/design.json

$(ECO1_DIR)/sources.sha: FORCE
	@$(STAMP) $@ $(ECO1_COPIED) $(ECO1_PATCHES) eco/eco.mk eco/design.py

# patched copy of the sources, and a design description that names it
$(ECO1_DIR)/design.json: $(ECO1_DIR)/sources.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	tar -cf - $(ECO1_COPIED) | tar -xf - -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --quiet --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@

# the patched RTL, synthesized as release 1.0 was, for the equivalence proofs
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH_DIR)/$(TOP).v

$(ECO1_SYNTH_DIR)/inputs.sha: $(ECO1_DIR)/design.json FORCE
	@$(STAMP) $@ $(ECO1_RTL) $(SDC_FILES) $(TOOL_FILES) -- NPRED=$(NPRED)

$(ECO1_SYNTH_DIR)/$(TOP).v: $(ECO1_SYNTH_DIR)/inputs.sha
	RTL_FILES="$(ECO1_RTL)" SYNTH_DIR=$(ECO1_SYNTH_DIR) $(SYNTHESIZE) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -n 30 $(ECO1_SYNTH_DIR)/synth.log; false)

# layout: the edit on release 1.0's final database, routed where it changed and filled, then streamed
ECO1_FINAL_DIR := $(ECO1_DIR)/final
ECO1_HANDOFF_DIR := $(ECO1_DIR)/handoff
ECO1_HANDOFF_WORK := $(ECO1_DIR)/handoff-work
ECO1_CHECKS_DIR := $(ECO1_DIR)/checks
ECO1_GATE_DIR := $(ECO1_DIR)/gate
ECO1_CONFIG := signoff/$(TOP)_$(ECO1).toml
ECO1_SIGNOFF_DIR := $(BUILD_DIR)/signoff/$(TOP)_$(ECO1)
ECO1_SCAN_DEF := $(ECO1_GATE_DIR)/final/scan_chains.def

.PHONY: eco1-layout eco1-final eco1-handoff eco1-checks eco1-check-views eco1-gate eco1-equiv eco1-scan-def
eco1-layout: $(ECO1_FINAL_DIR)/$(TOP).odb
eco1-final: $(ECO1_FINAL_DIR)/$(TOP).gds
eco1-handoff: $(ECO1_HANDOFF_DIR)/views.sha

$(ECO1_FINAL_DIR)/inputs.sha: FORCE | $(FINAL_DIR)/$(TOP).gds
	@$(STAMP) $@ $(FINAL_DIR)/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(LAYOUT_SCRIPTS) eco/layout.tcl

$(ECO1_FINAL_DIR)/$(TOP).odb: $(ECO1_FINAL_DIR)/inputs.sha
	$(PLACE_AND_ROUTE) eco/layout.tcl > $(ECO1_FINAL_DIR)/layout.log 2>&1 \
	    || (tail -n 30 $(ECO1_FINAL_DIR)/layout.log; rm -f $@; false)
	@grep '^eco1: ' $(ECO1_FINAL_DIR)/layout.log | cut -c 1-200

$(ECO1_FINAL_DIR)/$(TOP).gds: $(ECO1_FINAL_DIR)/$(TOP).odb
	$(PYTHON) scripts/gds_merge.py $(ECO1_FINAL_DIR)/$(TOP).def $@ > $(ECO1_FINAL_DIR)/gds.log 2>&1 \
	    || (cat $(ECO1_FINAL_DIR)/gds.log; rm -f $@; false)
	LAYOUT_DEF=$(ECO1_FINAL_DIR)/$(TOP).def LAYOUT_IMAGE=$(ECO1_FINAL_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(ECO1_FINAL_DIR)/image.log 2>&1

# hand-off views of release 1.1, made as those of 1.0 are
ECO1_HANDOFF_STEP_RUN = $(PLACE_AND_ROUTE) flow/handoff.tcl > $(ECO1_HANDOFF_WORK)/$(1).log 2>&1 \
    || { tail -n 30 $(ECO1_HANDOFF_WORK)/$(1).log; exit 1; }
$(ECO1_HANDOFF_DIR)/inputs.sha: FORCE | $(ECO1_FINAL_DIR)/$(TOP).gds
	@$(STAMP) $@ $(ECO1_FINAL_DIR)/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(FLOW_SETTINGS) flow/handoff.tcl \
	    scripts/spef_scale.py

$(ECO1_HANDOFF_DIR)/views.sha: $(ECO1_HANDOFF_DIR)/inputs.sha
	find $(ECO1_HANDOFF_DIR) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	rm -rf $(ECO1_HANDOFF_WORK) && mkdir -p $(ECO1_HANDOFF_WORK)/constraints
	for sdc in $(SDC_FILES); do sed -e '/set_driving_cell/d' $$sdc > $(ECO1_HANDOFF_WORK)/constraints/$$(basename $$sdc); done
	cp $(ECO1_FINAL_DIR)/$(TOP).v $(ECO1_FINAL_DIR)/$(TOP).gds $(ECO1_HANDOFF_DIR)/
	export FINAL_DIR=$(ECO1_FINAL_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) HANDOFF_WORK=$(ECO1_HANDOFF_WORK); \
	HANDOFF_STEP=parasitics PYTHON=$(PYTHON) $(OPENROAD) -threads 4 -no_splash -exit flow/handoff.tcl \
	    > $(ECO1_HANDOFF_WORK)/parasitics.log 2>&1 || { tail -n 30 $(ECO1_HANDOFF_WORK)/parasitics.log; exit 1; }; \
	HANDOFF_STEP=abstract $(call ECO1_HANDOFF_STEP_RUN,abstract); \
	for mode in $(HANDOFF_MODES); do HANDOFF_STEP=constraints HANDOFF_MODE=$$mode $(call ECO1_HANDOFF_STEP_RUN,constraints.$$mode); done; \
	for corner in $(HANDOFF_CORNERS); do HANDOFF_STEP=model HANDOFF_CORNER=$$corner $(call ECO1_HANDOFF_STEP_RUN,model.$$corner); done
	@$(STAMP) $@ $(addprefix $(ECO1_HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# the project's own checks, the views' checks and the gate-level benches on the 1.1 layout
ECO1_CHECKS := $(filter-out check-density,$(CHECKS))
ECO1_CHECK_VARIABLES = CHECK_LAYOUT_DIR=$(ECO1_FINAL_DIR) CHECKS_DIR=$(ECO1_CHECKS_DIR) \
    SIGNOFF_IR_DIR=$(ECO1_SIGNOFF_DIR)/ir BENCH_FILES="$(ECO1_SRC)/tb/bcr_tb_pkg.sv $(ECO1_SRC)/tb/bcr_tb.sv"

eco1-checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(ECO1_CHECKS) $(ECO1_CHECK_VARIABLES)

# one check, as a step of make signoff
eco1-check-%:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-$* $(ECO1_CHECK_VARIABLES)

eco1-check-views:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-views FINAL_DIR=$(ECO1_FINAL_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) \
	    VIEW_CHECKS_DIR=$(ECO1_CHECKS_DIR)/views SIGNOFF_TIMING_DIR=$(ECO1_SIGNOFF_DIR)/timing
	$(PYTHON) eco/same_pins.py $(HANDOFF_DIR)/$(TOP).lef $(ECO1_HANDOFF_DIR)/$(TOP).lef

# the gate-level benches of 1.0, patched for the version that ID reads
ECO1_GATE_SOURCES = $(ECO1_SRC)/tb/bcr_tb_pkg.sv $(ECO1_SRC)/tests/gate/gate_tb.sv tests/gate/sg13g2_slgcp_1.v \
    $(ECO1_GATE_DIR)/cells.v $(wildcard tb/models/*.v)

eco1-gate: eco1-sources
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k gate NETLIST=$(ECO1_FINAL_DIR)/$(TOP).v GATE_DIR=$(ECO1_GATE_DIR) \
	    GATE_SOURCES="$(ECO1_GATE_SOURCES)"

# scan definition of 1.1, with its committed copy, which sign-off holds to the built one; it is read from the
# layout, which is made first
eco1-scan-def: eco1-layout
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) scan-def NETLIST=$(ECO1_FINAL_DIR)/$(TOP).v GATE_DIR=$(ECO1_GATE_DIR) SCAN_DEF_RENEW=eco1-renew-scan-def

.PHONY: eco1-renew-scan-def
eco1-renew-scan-def: eco1-scan-def
	cp $(ECO1_SCAN_DEF) doc/scan_chains_1.1.def

# the 1.1 layout's netlist proved equal to the patched RTL
eco1-equiv: $(ECO1_SYNTH_DIR)/$(TOP).v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv RTL_FILES="$(ECO1_RTL)" SYNTH_DIR=$(ECO1_SYNTH_DIR) \
	    EQUIV_DIR=$(ECO1_DIR)/equiv EQUIV_LAYOUT=$(ECO1_FINAL_DIR)/$(TOP).def

# Release 1.2: spare cells added to release 1.1's final layout, which is the tape-out database. Function, ports,
# pins and every cell of 1.1 stay as they are, so the patched sources of 1.1 serve its benches and proofs.
ECO2 := eco2
ECO2_DIR := $(BUILD_DIR)/$(ECO2)
ECO2_FINAL_DIR := $(ECO2_DIR)/final
ECO2_HANDOFF_DIR := $(ECO2_DIR)/handoff
ECO2_HANDOFF_WORK := $(ECO2_DIR)/handoff-work
ECO2_CHECKS_DIR := $(ECO2_DIR)/checks
ECO2_GATE_DIR := $(ECO2_DIR)/gate
ECO2_CONFIG := signoff/$(TOP)_$(ECO2).toml
ECO2_SIGNOFF_DIR := $(BUILD_DIR)/signoff/$(TOP)_$(ECO2)
ECO2_SCAN_DEF := $(ECO2_GATE_DIR)/final/scan_chains.def
ECO2_SCAN_BASE := doc/scan_chains_1.1.def
ECO2_SPARE_MAP := $(ECO2_HANDOFF_DIR)/$(TOP)_spares.tsv
export ECO2_DIR

.PHONY: eco2-layout eco2-final eco2-handoff eco2-checks eco2-check-views eco2-gate eco2-equiv eco2-scan-def
eco2-layout: $(ECO2_FINAL_DIR)/$(TOP).odb
eco2-final: $(ECO2_FINAL_DIR)/$(TOP).gds
eco2-handoff: $(ECO2_HANDOFF_DIR)/views.sha

$(ECO2_FINAL_DIR)/inputs.sha: FORCE | $(ECO1_FINAL_DIR)/$(TOP).gds
	@$(STAMP) $@ $(ECO1_FINAL_DIR)/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(LAYOUT_SCRIPTS) eco/spares.tcl \
	    eco/spare_sites.py scripts/check_floorplan.py

# cluster places planned on 1.1's layout, then the spares placed, tied and routed
$(ECO2_FINAL_DIR)/$(TOP).odb: $(ECO2_FINAL_DIR)/inputs.sha
	$(PYTHON) eco/spare_sites.py $(ECO1_FINAL_DIR)/$(TOP).def $(ECO2_FINAL_DIR)/sites.tsv
	SPARE_SITES=$(ECO2_FINAL_DIR)/sites.tsv $(PLACE_AND_ROUTE) eco/spares.tcl > $(ECO2_FINAL_DIR)/layout.log 2>&1 \
	    || (tail -n 30 $(ECO2_FINAL_DIR)/layout.log; rm -f $@; false)
	@grep '^eco2: ' $(ECO2_FINAL_DIR)/layout.log | cut -c 1-200

$(ECO2_FINAL_DIR)/$(TOP).gds: $(ECO2_FINAL_DIR)/$(TOP).odb
	$(PYTHON) scripts/gds_merge.py $(ECO2_FINAL_DIR)/$(TOP).def $@ > $(ECO2_FINAL_DIR)/gds.log 2>&1 \
	    || (cat $(ECO2_FINAL_DIR)/gds.log; rm -f $@; false)
	LAYOUT_DEF=$(ECO2_FINAL_DIR)/$(TOP).def LAYOUT_IMAGE=$(ECO2_FINAL_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(ECO2_FINAL_DIR)/image.log 2>&1

# hand-off views of release 1.2, made as those of 1.0 are, and the spare map beside them
ECO2_HANDOFF_STEP_RUN = $(PLACE_AND_ROUTE) flow/handoff.tcl > $(ECO2_HANDOFF_WORK)/$(1).log 2>&1 \
    || { tail -n 30 $(ECO2_HANDOFF_WORK)/$(1).log; exit 1; }
$(ECO2_HANDOFF_DIR)/inputs.sha: FORCE | $(ECO2_FINAL_DIR)/$(TOP).gds
	@$(STAMP) $@ $(ECO2_FINAL_DIR)/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(FLOW_SETTINGS) flow/handoff.tcl \
	    scripts/spef_scale.py scripts/check_spares.py

$(ECO2_HANDOFF_DIR)/views.sha: $(ECO2_HANDOFF_DIR)/inputs.sha
	find $(ECO2_HANDOFF_DIR) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	rm -rf $(ECO2_HANDOFF_WORK) && mkdir -p $(ECO2_HANDOFF_WORK)/constraints
	for sdc in $(SDC_FILES); do sed -e '/set_driving_cell/d' $$sdc > $(ECO2_HANDOFF_WORK)/constraints/$$(basename $$sdc); done
	cp $(ECO2_FINAL_DIR)/$(TOP).v $(ECO2_FINAL_DIR)/$(TOP).gds $(ECO2_HANDOFF_DIR)/
	export FINAL_DIR=$(ECO2_FINAL_DIR) HANDOFF_DIR=$(ECO2_HANDOFF_DIR) HANDOFF_WORK=$(ECO2_HANDOFF_WORK); \
	HANDOFF_STEP=parasitics PYTHON=$(PYTHON) $(OPENROAD) -threads 4 -no_splash -exit flow/handoff.tcl \
	    > $(ECO2_HANDOFF_WORK)/parasitics.log 2>&1 || { tail -n 30 $(ECO2_HANDOFF_WORK)/parasitics.log; exit 1; }; \
	HANDOFF_STEP=abstract $(call ECO2_HANDOFF_STEP_RUN,abstract); \
	for mode in $(HANDOFF_MODES); do HANDOFF_STEP=constraints HANDOFF_MODE=$$mode $(call ECO2_HANDOFF_STEP_RUN,constraints.$$mode); done; \
	for corner in $(HANDOFF_CORNERS); do HANDOFF_STEP=model HANDOFF_CORNER=$$corner $(call ECO2_HANDOFF_STEP_RUN,model.$$corner); done
	$(PYTHON) scripts/check_spares.py $(ECO2_FINAL_DIR)/$(TOP).def --marks $(ECO2_FINAL_DIR)/do_not_touch.txt \
	    --map $(ECO2_SPARE_MAP) > $(ECO2_HANDOFF_WORK)/spares.log 2>&1 || { cat $(ECO2_HANDOFF_WORK)/spares.log; exit 1; }
	@$(STAMP) $@ $(addprefix $(ECO2_HANDOFF_DIR)/,$(HANDOFF_VIEWS) $(notdir $(ECO2_SPARE_MAP)))

# the project's own checks on the 1.2 layout, with the spare provision and the clock room for a spare flop
ECO2_CHECKS := $(ECO1_CHECKS) check-spares check-clock-room
ECO2_CHECK_VARIABLES = CHECK_LAYOUT_DIR=$(ECO2_FINAL_DIR) CHECKS_DIR=$(ECO2_CHECKS_DIR) \
    SIGNOFF_IR_DIR=$(ECO2_SIGNOFF_DIR)/ir BENCH_FILES="$(ECO1_SRC)/tb/bcr_tb_pkg.sv $(ECO1_SRC)/tb/bcr_tb.sv"

eco2-checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(ECO2_CHECKS) $(ECO2_CHECK_VARIABLES)

eco2-check-%:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-$* $(ECO2_CHECK_VARIABLES)

eco2-check-views:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-views FINAL_DIR=$(ECO2_FINAL_DIR) HANDOFF_DIR=$(ECO2_HANDOFF_DIR) \
	    VIEW_CHECKS_DIR=$(ECO2_CHECKS_DIR)/views SIGNOFF_TIMING_DIR=$(ECO2_SIGNOFF_DIR)/timing \
	    HANDOFF_VIEWS="$(HANDOFF_VIEWS) $(notdir $(ECO2_SPARE_MAP))"
	$(PYTHON) eco/same_pins.py $(HANDOFF_DIR)/$(TOP).lef $(ECO2_HANDOFF_DIR)/$(TOP).lef

# Region density at placement with the spares in: 1.0's placed layout with the spares of 1.2 added.
ECO2_DENSITY_DIR := $(ECO2_DIR)/density
eco2-check-density:
	@mkdir -p $(ECO2_DENSITY_DIR)
	$(PYTHON) eco/spare_density.py $(PLACE_DIR)/$(TOP).def $(ECO2_FINAL_DIR)/$(TOP).def $(ECO2_DENSITY_DIR)/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py $(ECO2_DENSITY_DIR) --placed --density

# the gate-level benches of 1.1 on the 1.2 netlist
ECO2_GATE_SOURCES = $(ECO1_SRC)/tb/bcr_tb_pkg.sv $(ECO1_SRC)/tests/gate/gate_tb.sv tests/gate/sg13g2_slgcp_1.v \
    $(ECO2_GATE_DIR)/cells.v $(wildcard tb/models/*.v)

eco2-gate: eco1-sources
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k gate NETLIST=$(ECO2_FINAL_DIR)/$(TOP).v GATE_DIR=$(ECO2_GATE_DIR) \
	    GATE_SOURCES="$(ECO2_GATE_SOURCES)"

# scan definition of 1.2, with its committed copy. The spares are off the chains, so below its title line it must
# equal that of 1.1. It is read from the layout, which is made first.
eco2-scan-def: eco2-layout
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) scan-def NETLIST=$(ECO2_FINAL_DIR)/$(TOP).v GATE_DIR=$(ECO2_GATE_DIR) SCAN_DEF_RENEW=eco2-renew-scan-def
	tail -n +2 $(ECO2_SCAN_DEF) > $(ECO2_GATE_DIR)/final/chains.txt
	tail -n +2 $(ECO2_SCAN_BASE) > $(ECO2_GATE_DIR)/final/chains_base.txt
	cmp -s $(ECO2_GATE_DIR)/final/chains_base.txt $(ECO2_GATE_DIR)/final/chains.txt \
	    || { echo "eco2-scan-def: the chains differ from those of $(ECO2_SCAN_BASE)"; exit 1; }

.PHONY: eco2-renew-scan-def
eco2-renew-scan-def: eco2-scan-def
	cp $(ECO2_SCAN_DEF) doc/scan_chains_1.2.def

# the 1.2 layout's netlist proved equal to 1.1's patched RTL
eco2-equiv: $(ECO1_SYNTH_DIR)/$(TOP).v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv RTL_FILES="$(ECO1_RTL)" SYNTH_DIR=$(ECO1_SYNTH_DIR) \
	    EQUIV_DIR=$(ECO2_DIR)/equiv EQUIV_LAYOUT=$(ECO2_FINAL_DIR)/$(TOP).def

# the picture of the spare clusters in doc/, committed with this rule as its generator
.PHONY: eco2-picture
eco2-picture: $(ECO2_HANDOFF_DIR)/views.sha
	PYTHONPATH=scripts $(PYTHON) scripts/spare_picture.py $(ECO2_FINAL_DIR)/$(TOP).def $(ECO2_SPARE_MAP) doc/spares.png
include eco/eco3.mk
