# Release 1.4: the merge keeps a disabled lane's watermark in force until the lane is empty, and ranks its candidates
# in an order that is total for any times. The patches of 1.4 apply over those of 1.1 and 1.3 to a copy of the
# sources, and the block is laid out afresh from that copy by the flow of release 1.0, with the spare cells of
# release 1.2 then added to its final layout.
REL14 := rel14
REL14_DIR := $(BUILD_DIR)/$(REL14)
REL14_SRC := $(REL14_DIR)/src
REL14_PATCHES := eco/rtl_1.4.patch $(wildcard eco/tb_1.4.patch eco/model_1.4.patch eco/gate_1.4.patch)
export REL14_DIR

.PHONY: rel14-sources
rel14-sources: $(REL14_DIR)/design.json

$(REL14_DIR)/sources.sha: FORCE
	@$(STAMP) $@ $(ECO1_COPIED) $(ECO1_PATCHES) $(ECO3_PATCHES) $(REL14_PATCHES) eco/release_1.4.mk eco/design.py

# patched copy of the sources, and a design description that names it
$(REL14_DIR)/design.json: $(REL14_DIR)/sources.sha
	rm -rf $(REL14_SRC)
	mkdir -p $(REL14_SRC)
	tar -cf - $(ECO1_COPIED) | tar -xf - -C $(REL14_SRC)
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES) $(REL14_PATCHES); do \
	    patch -d $(REL14_SRC) -p1 --quiet --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/design.py $(REL14_SRC)/design.json $(REL14_SRC) > $@

# The flow of release 1.0 runs on the patched RTL in a build folder of its own, from synthesis to the final layout,
# inside the frozen outline.
REL14_RTL = $(addprefix $(REL14_SRC)/,$(RTL_FILES))
REL14_FLOW_DIR := $(REL14_DIR)/flow
REL14_FLOW = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) BUILD_DIR=$(REL14_FLOW_DIR) RTL_FILES="$(REL14_RTL)" \
    NETLIST=$(REL14_FLOW_DIR)/synth/$(TOP).v FLOORPLAN_SCRIPT=eco/floorplan_1.4.tcl

.PHONY: rel14-synth rel14-place rel14-route rel14-flow
rel14-synth: rel14-sources
	$(REL14_FLOW) synth

rel14-place: rel14-sources
	$(REL14_FLOW) place

rel14-route: rel14-sources
	$(REL14_FLOW) route

rel14-flow: rel14-sources
	$(REL14_FLOW) final

# the spares of release 1.2, planned on the flow's final layout and added to it
REL14_FINAL_DIR := $(REL14_DIR)/final

.PHONY: rel14-layout rel14-final
rel14-layout: rel14-flow
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(REL14_FINAL_DIR)/$(TOP).odb

rel14-final: rel14-layout
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(REL14_FINAL_DIR)/$(TOP).gds

$(REL14_FINAL_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(REL14_FLOW_DIR)/final/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(LAYOUT_SCRIPTS) eco/spares.tcl \
	    eco/spare_sites.py scripts/check_floorplan.py

$(REL14_FINAL_DIR)/$(TOP).odb: $(REL14_FINAL_DIR)/inputs.sha
	$(PYTHON) eco/spare_sites.py $(REL14_FLOW_DIR)/final/$(TOP).def $(REL14_FINAL_DIR)/sites.tsv
	ECO1_DIR=$(REL14_FLOW_DIR) ECO2_DIR=$(REL14_DIR) SPARE_SITES=$(REL14_FINAL_DIR)/sites.tsv \
	    $(PLACE_AND_ROUTE) eco/spares.tcl > $(REL14_FINAL_DIR)/layout.log 2>&1 \
	    || (tail -n 30 $(REL14_FINAL_DIR)/layout.log; rm -f $@; false)
	@grep '^eco2: ' $(REL14_FINAL_DIR)/layout.log | cut -c 1-200

$(REL14_FINAL_DIR)/$(TOP).gds: $(REL14_FINAL_DIR)/$(TOP).odb
	$(PYTHON) scripts/gds_merge.py $(REL14_FINAL_DIR)/$(TOP).def $@ > $(REL14_FINAL_DIR)/gds.log 2>&1 \
	    || (cat $(REL14_FINAL_DIR)/gds.log; rm -f $@; false)
	LAYOUT_DEF=$(REL14_FINAL_DIR)/$(TOP).def LAYOUT_IMAGE=$(REL14_FINAL_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(REL14_FINAL_DIR)/image.log 2>&1

# hand-off views of release 1.4, made as those of 1.2 are, and the spare map beside them
REL14_HANDOFF_DIR := $(REL14_DIR)/handoff
REL14_HANDOFF_WORK := $(REL14_DIR)/handoff-work
REL14_CHECKS_DIR := $(REL14_DIR)/checks
REL14_GATE_DIR := $(REL14_DIR)/gate
REL14_CONFIG := signoff/$(TOP)_$(REL14).toml
REL14_SIGNOFF_DIR := $(BUILD_DIR)/signoff/$(TOP)_$(REL14)
REL14_SCAN_DEF := $(REL14_GATE_DIR)/final/scan_chains.def
REL14_SPARE_MAP := $(REL14_HANDOFF_DIR)/$(TOP)_spares.tsv

.PHONY: rel14-handoff rel14-checks rel14-check-views rel14-check-density rel14-gate rel14-equiv rel14-scan-def \
    rel14-renew-scan-def
rel14-handoff: rel14-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(REL14_HANDOFF_DIR)/views.sha

REL14_HANDOFF_STEP_RUN = $(PLACE_AND_ROUTE) flow/handoff.tcl > $(REL14_HANDOFF_WORK)/$(1).log 2>&1 \
    || { tail -n 30 $(REL14_HANDOFF_WORK)/$(1).log; exit 1; }
$(REL14_HANDOFF_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(REL14_FINAL_DIR)/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(FLOW_SETTINGS) flow/handoff.tcl \
	    scripts/spef_scale.py scripts/check_spares.py

$(REL14_HANDOFF_DIR)/views.sha: $(REL14_HANDOFF_DIR)/inputs.sha
	find $(REL14_HANDOFF_DIR) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	rm -rf $(REL14_HANDOFF_WORK) && mkdir -p $(REL14_HANDOFF_WORK)/constraints
	for sdc in $(SDC_FILES); do sed -e '/set_driving_cell/d' $$sdc > $(REL14_HANDOFF_WORK)/constraints/$$(basename $$sdc); done
	cp $(REL14_FINAL_DIR)/$(TOP).v $(REL14_FINAL_DIR)/$(TOP).gds $(REL14_HANDOFF_DIR)/
	export FINAL_DIR=$(REL14_FINAL_DIR) HANDOFF_DIR=$(REL14_HANDOFF_DIR) HANDOFF_WORK=$(REL14_HANDOFF_WORK); \
	HANDOFF_STEP=parasitics PYTHON=$(PYTHON) $(OPENROAD) -threads 4 -no_splash -exit flow/handoff.tcl \
	    > $(REL14_HANDOFF_WORK)/parasitics.log 2>&1 || { tail -n 30 $(REL14_HANDOFF_WORK)/parasitics.log; exit 1; }; \
	HANDOFF_STEP=abstract $(call REL14_HANDOFF_STEP_RUN,abstract); \
	for mode in $(HANDOFF_MODES); do HANDOFF_STEP=constraints HANDOFF_MODE=$$mode $(call REL14_HANDOFF_STEP_RUN,constraints.$$mode); done; \
	for corner in $(HANDOFF_CORNERS); do HANDOFF_STEP=model HANDOFF_CORNER=$$corner $(call REL14_HANDOFF_STEP_RUN,model.$$corner); done
	$(PYTHON) scripts/check_spares.py $(REL14_FINAL_DIR)/$(TOP).def --marks $(REL14_FINAL_DIR)/do_not_touch.txt \
	    --map $(REL14_SPARE_MAP) > $(REL14_HANDOFF_WORK)/spares.log 2>&1 || { cat $(REL14_HANDOFF_WORK)/spares.log; exit 1; }
	@$(STAMP) $@ $(addprefix $(REL14_HANDOFF_DIR)/,$(HANDOFF_VIEWS) $(notdir $(REL14_SPARE_MAP)))

# The project's own checks on the 1.4 layout, those of 1.2. Density is read at the flow's placement with the spares
# added, as for 1.2.
REL14_CHECKS := $(ECO2_CHECKS)
REL14_CHECK_VARIABLES = CHECK_LAYOUT_DIR=$(REL14_FINAL_DIR) CHECKS_DIR=$(REL14_CHECKS_DIR) \
    SIGNOFF_IR_DIR=$(REL14_SIGNOFF_DIR)/ir BENCH_FILES="$(REL14_SRC)/tb/bcr_tb_pkg.sv $(REL14_SRC)/tb/bcr_tb.sv"

rel14-checks: rel14-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix $(REL14)-,$(REL14_CHECKS)) $(REL14)-check-density

rel14-check-%:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-$* $(REL14_CHECK_VARIABLES)

REL14_DENSITY_DIR := $(REL14_DIR)/density
rel14-check-density:
	@mkdir -p $(REL14_DENSITY_DIR)
	$(PYTHON) eco/spare_density.py $(REL14_FLOW_DIR)/place/$(TOP).def $(REL14_FINAL_DIR)/$(TOP).def \
	    $(REL14_DENSITY_DIR)/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py $(REL14_DENSITY_DIR) --placed --density

rel14-check-views:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-views FINAL_DIR=$(REL14_FINAL_DIR) HANDOFF_DIR=$(REL14_HANDOFF_DIR) \
	    VIEW_CHECKS_DIR=$(REL14_CHECKS_DIR)/views SIGNOFF_TIMING_DIR=$(REL14_SIGNOFF_DIR)/timing \
	    HANDOFF_VIEWS="$(HANDOFF_VIEWS) $(notdir $(REL14_SPARE_MAP))"

# the gate-level benches of 1.4 on its netlist, with the status bench of 1.3
REL14_GATE_SOURCES = $(REL14_SRC)/tb/bcr_tb_pkg.sv $(REL14_SRC)/tests/gate/gate_tb.sv tests/gate/sg13g2_slgcp_1.v \
    $(REL14_GATE_DIR)/cells.v $(wildcard tb/models/*.v)

rel14-gate: rel14-sources
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k gate gate-status NETLIST=$(REL14_FINAL_DIR)/$(TOP).v \
	    GATE_DIR=$(REL14_GATE_DIR) GATE_SOURCES="$(REL14_GATE_SOURCES)"

# scan definition of 1.4, with its committed copy, read from the layout, which is made first
rel14-scan-def: rel14-layout
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) scan-def NETLIST=$(REL14_FINAL_DIR)/$(TOP).v GATE_DIR=$(REL14_GATE_DIR) \
	    SCAN_DEF_RENEW=rel14-renew-scan-def

rel14-renew-scan-def: rel14-scan-def
	cp $(REL14_SCAN_DEF) doc/scan_chains_1.4.def

# the 1.4 layout's netlist proved equal to the patched RTL of 1.4, synthesized by its flow
rel14-equiv: rel14-synth
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv RTL_FILES="$(REL14_RTL)" SYNTH_DIR=$(REL14_FLOW_DIR)/synth \
	    EQUIV_DIR=$(REL14_DIR)/equiv EQUIV_LAYOUT=$(REL14_FINAL_DIR)/$(TOP).def

# the small picture of the 1.4 layout in doc/, committed with this rule as its generator
.PHONY: rel14-picture
rel14-picture: rel14-final
	LAYOUT_DEF=$(REL14_FINAL_DIR)/$(TOP).def LAYOUT_IMAGE=doc/layout.png LAYOUT_RESOLUTION=5 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(REL14_FINAL_DIR)/picture.log 2>&1

# Release 1.4 in CI: the model tests and the bench with mutants and coverage on the patched copy, the flow through
# detailed routing with its bars, the spares on the flow's final layout with the same bars and the provision's, the
# constraints on the placed layout, and equivalence of the routed netlist with the patched RTL.
.PHONY: ci-rel14-bench ci-rel14-flow ci-rel14-early ci-rel14-equiv
ci-rel14-bench: rel14-sources
	$(PYTHON) -m pytest -q $(REL14_SRC)/tests/test_model.py
	$(SIGNOFF) run $(REL14_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	    --out $(BUILD_DIR)/signoff-ci-$(REL14)

ci-rel14-flow: rel14-route
	$(PYTHON) scripts/check_route.py $(REL14_FLOW_DIR)/route
	$(PYTHON) scripts/check_floorplan.py $(REL14_FLOW_DIR)/route --final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) rel14-layout
	$(PYTHON) scripts/check_route.py $(REL14_FINAL_DIR) --log layout.log
	$(PYTHON) scripts/check_spares.py $(REL14_FINAL_DIR)/$(TOP).def --marks $(REL14_FINAL_DIR)/do_not_touch.txt

ci-rel14-early: rel14-place
	$(SIGNOFF) run $(REL14_CONFIG) --early $(REL14_FLOW_DIR)/place/$(TOP).def -j $(SIGNOFF_JOBS) \
	    --out $(BUILD_DIR)/signoff-early-$(REL14)

ci-rel14-equiv: rel14-route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv RTL_FILES="$(REL14_RTL)" SYNTH_DIR=$(REL14_FLOW_DIR)/synth \
	    EQUIV_DIR=$(REL14_DIR)/equiv-route EQUIV_LAYOUT=$(REL14_FLOW_DIR)/route/$(TOP).def
