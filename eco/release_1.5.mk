# Release 1.5: the merge ranks its candidates from the time of one of them rather than from the last record taken.
# The patches of 1.5 apply over those of 1.1, 1.3 and 1.4 to a copy of the sources, and the block is laid out afresh
# from that copy by the flow of release 1.0 in the outline of 1.4, with the spare cells of release 1.2 then added to
# its final layout.
REL15 := rel15
REL15_DIR := $(BUILD_DIR)/$(REL15)
REL15_SRC := $(REL15_DIR)/src
REL15_PATCHES := eco/rtl_1.4.patch eco/tb_1.4.patch eco/model_1.4.patch eco/rtl_1.5.patch \
    $(wildcard eco/tb_1.5.patch eco/model_1.5.patch)
export REL15_DIR

.PHONY: rel15-sources
rel15-sources: $(REL15_DIR)/design.json

$(REL15_DIR)/sources.sha: FORCE
	@$(STAMP) $@ $(ECO1_COPIED) $(ECO1_PATCHES) $(ECO3_PATCHES) $(REL15_PATCHES) eco/release_1.5.mk eco/design.py

# patched copy of the sources, and a design description that names it
$(REL15_DIR)/design.json: $(REL15_DIR)/sources.sha
	rm -rf $(REL15_SRC)
	mkdir -p $(REL15_SRC)
	tar -cf - $(ECO1_COPIED) | tar -xf - -C $(REL15_SRC)
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES) $(REL15_PATCHES); do \
	    patch -d $(REL15_SRC) -p1 --quiet --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/design.py $(REL15_SRC)/design.json $(REL15_SRC) > $@

# The flow of release 1.0 runs on the patched RTL in a build folder of its own, from synthesis to the final layout,
# inside the frozen outline, with 1.5's clock steps in the route stage before its first global route (the root
# buffer over the clock pin, registers across a RAM row from their leaf moved to a leaf on their side), and 1.5's
# repair stage in the ECO slot on the routed database, which repairs slew and setup on the slow corner's parasitics.
# The flow's own scripts are frozen with release 1.0.
REL15_RTL = $(addprefix $(REL15_SRC)/,$(RTL_FILES))
REL15_FLOW_DIR := $(REL15_DIR)/flow
REL15_FLOW = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) BUILD_DIR=$(REL15_FLOW_DIR) RTL_FILES="$(REL15_RTL)" \
    NETLIST=$(REL15_FLOW_DIR)/synth/$(TOP).v FLOORPLAN_SCRIPT=eco/floorplan_1.4.tcl ECO=1 \
    ECO_SCRIPT=eco/repair_1.5.tcl ECO_INPUTS=eco/detour_points.py ROUTE_CLOCKS_SCRIPT=eco/route_clocks_1.5.tcl

.PHONY: rel15-synth rel15-place rel15-route rel15-flow
rel15-synth: rel15-sources
	$(REL15_FLOW) synth

rel15-place: rel15-sources
	$(REL15_FLOW) place

rel15-route: rel15-sources
	$(REL15_FLOW) route

rel15-flow: rel15-sources
	$(REL15_FLOW) final

# the spares of release 1.2, planned on the flow's final layout and added to it
REL15_FINAL_DIR := $(REL15_DIR)/final

.PHONY: rel15-layout rel15-final
rel15-layout: rel15-flow
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(REL15_FINAL_DIR)/$(TOP).odb

rel15-final: rel15-layout
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(REL15_FINAL_DIR)/$(TOP).gds

$(REL15_FINAL_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(REL15_FLOW_DIR)/final/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(LAYOUT_SCRIPTS) eco/spares.tcl \
	    eco/spare_sites.py scripts/check_floorplan.py

$(REL15_FINAL_DIR)/$(TOP).odb: $(REL15_FINAL_DIR)/inputs.sha
	$(PYTHON) eco/spare_sites.py $(REL15_FLOW_DIR)/final/$(TOP).def $(REL15_FINAL_DIR)/sites.tsv
	ECO1_DIR=$(REL15_FLOW_DIR) ECO2_DIR=$(REL15_DIR) SPARE_SITES=$(REL15_FINAL_DIR)/sites.tsv \
	    $(PLACE_AND_ROUTE) eco/spares.tcl > $(REL15_FINAL_DIR)/layout.log 2>&1 \
	    || (tail -n 30 $(REL15_FINAL_DIR)/layout.log; rm -f $@; false)
	@grep '^eco2: ' $(REL15_FINAL_DIR)/layout.log | cut -c 1-200

$(REL15_FINAL_DIR)/$(TOP).gds: $(REL15_FINAL_DIR)/$(TOP).odb
	$(PYTHON) scripts/gds_merge.py $(REL15_FINAL_DIR)/$(TOP).def $@ > $(REL15_FINAL_DIR)/gds.log 2>&1 \
	    || (cat $(REL15_FINAL_DIR)/gds.log; rm -f $@; false)
	LAYOUT_DEF=$(REL15_FINAL_DIR)/$(TOP).def LAYOUT_IMAGE=$(REL15_FINAL_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(REL15_FINAL_DIR)/image.log 2>&1

# hand-off views of release 1.5, made as those of 1.2 are, and the spare map beside them
REL15_HANDOFF_DIR := $(REL15_DIR)/handoff
REL15_HANDOFF_WORK := $(REL15_DIR)/handoff-work
REL15_CHECKS_DIR := $(REL15_DIR)/checks
REL15_GATE_DIR := $(REL15_DIR)/gate
REL15_CONFIG := signoff/$(TOP)_$(REL15).toml
REL15_SIGNOFF_DIR := $(BUILD_DIR)/signoff/$(TOP)_$(REL15)
REL15_SCAN_DEF := $(REL15_GATE_DIR)/final/scan_chains.def
REL15_SPARE_MAP := $(REL15_HANDOFF_DIR)/$(TOP)_spares.tsv

.PHONY: rel15-handoff rel15-checks rel15-check-views rel15-check-density rel15-gate rel15-equiv rel15-scan-def \
    rel15-renew-scan-def
rel15-handoff: rel15-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(REL15_HANDOFF_DIR)/views.sha

REL15_HANDOFF_STEP_RUN = $(PLACE_AND_ROUTE) flow/handoff.tcl > $(REL15_HANDOFF_WORK)/$(1).log 2>&1 \
    || { tail -n 30 $(REL15_HANDOFF_WORK)/$(1).log; exit 1; }
$(REL15_HANDOFF_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(REL15_FINAL_DIR)/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(FLOW_SETTINGS) flow/handoff.tcl \
	    scripts/spef_scale.py scripts/check_spares.py

$(REL15_HANDOFF_DIR)/views.sha: $(REL15_HANDOFF_DIR)/inputs.sha
	find $(REL15_HANDOFF_DIR) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	rm -rf $(REL15_HANDOFF_WORK) && mkdir -p $(REL15_HANDOFF_WORK)/constraints
	for sdc in $(SDC_FILES); do sed -e '/set_driving_cell/d' $$sdc > $(REL15_HANDOFF_WORK)/constraints/$$(basename $$sdc); done
	cp $(REL15_FINAL_DIR)/$(TOP).v $(REL15_FINAL_DIR)/$(TOP).gds $(REL15_HANDOFF_DIR)/
	export FINAL_DIR=$(REL15_FINAL_DIR) HANDOFF_DIR=$(REL15_HANDOFF_DIR) HANDOFF_WORK=$(REL15_HANDOFF_WORK); \
	HANDOFF_STEP=parasitics PYTHON=$(PYTHON) $(OPENROAD) -threads 4 -no_splash -exit flow/handoff.tcl \
	    > $(REL15_HANDOFF_WORK)/parasitics.log 2>&1 || { tail -n 30 $(REL15_HANDOFF_WORK)/parasitics.log; exit 1; }; \
	HANDOFF_STEP=abstract $(call REL15_HANDOFF_STEP_RUN,abstract); \
	for mode in $(HANDOFF_MODES); do HANDOFF_STEP=constraints HANDOFF_MODE=$$mode $(call REL15_HANDOFF_STEP_RUN,constraints.$$mode); done; \
	for corner in $(HANDOFF_CORNERS); do HANDOFF_STEP=model HANDOFF_CORNER=$$corner $(call REL15_HANDOFF_STEP_RUN,model.$$corner); done
	$(PYTHON) scripts/check_spares.py $(REL15_FINAL_DIR)/$(TOP).def --marks $(REL15_FINAL_DIR)/do_not_touch.txt \
	    --map $(REL15_SPARE_MAP) > $(REL15_HANDOFF_WORK)/spares.log 2>&1 \
	    || { cat $(REL15_HANDOFF_WORK)/spares.log; test -s $(REL15_SPARE_MAP) && $(call listed_open,rel15-check-spares); }
	@$(STAMP) $@ $(addprefix $(REL15_HANDOFF_DIR)/,$(HANDOFF_VIEWS) $(notdir $(REL15_SPARE_MAP)))

# The project's own checks on the 1.5 layout, those of 1.2. Density is read at the flow's placement with the spares
# added, as for 1.2.
REL15_CHECKS := $(ECO2_CHECKS)
REL15_CHECK_VARIABLES = CHECK_LAYOUT_DIR=$(REL15_FINAL_DIR) CHECKS_DIR=$(REL15_CHECKS_DIR) \
    SIGNOFF_IR_DIR=$(REL15_SIGNOFF_DIR)/ir BENCH_FILES="$(REL15_SRC)/tb/bcr_tb_pkg.sv $(REL15_SRC)/tb/bcr_tb.sv"

rel15-checks: rel15-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix $(REL15)-,$(REL15_CHECKS)) $(REL15)-check-density

rel15-check-%:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-$* $(REL15_CHECK_VARIABLES)

REL15_DENSITY_DIR := $(REL15_DIR)/density
rel15-check-density:
	@mkdir -p $(REL15_DENSITY_DIR)
	$(PYTHON) eco/spare_density.py $(REL15_FLOW_DIR)/place/$(TOP).def $(REL15_FINAL_DIR)/$(TOP).def \
	    $(REL15_DENSITY_DIR)/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py $(REL15_DENSITY_DIR) --placed --density

rel15-check-views:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-views FINAL_DIR=$(REL15_FINAL_DIR) HANDOFF_DIR=$(REL15_HANDOFF_DIR) \
	    VIEW_CHECKS_DIR=$(REL15_CHECKS_DIR)/views SIGNOFF_TIMING_DIR=$(REL15_SIGNOFF_DIR)/timing \
	    HANDOFF_VIEWS="$(HANDOFF_VIEWS) $(notdir $(REL15_SPARE_MAP))"

# the gate-level benches of 1.5 on its netlist, with the status bench of 1.3
REL15_GATE_SOURCES = $(REL15_SRC)/tb/bcr_tb_pkg.sv $(REL15_SRC)/tests/gate/gate_tb.sv tests/gate/sg13g2_slgcp_1.v \
    $(REL15_GATE_DIR)/cells.v $(wildcard tb/models/*.v)

rel15-gate: rel15-sources
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k gate gate-status NETLIST=$(REL15_FINAL_DIR)/$(TOP).v \
	    GATE_DIR=$(REL15_GATE_DIR) GATE_SOURCES="$(REL15_GATE_SOURCES)"

# scan definition of 1.5, with its committed copy, read from the layout, which is made first
rel15-scan-def: rel15-layout
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) scan-def NETLIST=$(REL15_FINAL_DIR)/$(TOP).v GATE_DIR=$(REL15_GATE_DIR) \
	    SCAN_DEF_RENEW=rel15-renew-scan-def

rel15-renew-scan-def: rel15-scan-def
	cp $(REL15_SCAN_DEF) doc/scan_chains_1.5.def

# the 1.5 layout's netlist proved equal to the patched RTL of 1.5, synthesized by its flow
rel15-equiv: rel15-synth
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv RTL_FILES="$(REL15_RTL)" SYNTH_DIR=$(REL15_FLOW_DIR)/synth \
	    EQUIV_DIR=$(REL15_DIR)/equiv EQUIV_LAYOUT=$(REL15_FINAL_DIR)/$(TOP).def

# the small picture of the 1.5 layout in doc/, committed with this rule as its generator
.PHONY: rel15-picture
rel15-picture: rel15-final
	LAYOUT_DEF=$(REL15_FINAL_DIR)/$(TOP).def LAYOUT_IMAGE=doc/layout.png LAYOUT_RESOLUTION=5 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(REL15_FINAL_DIR)/picture.log 2>&1

# Release 1.5 in CI: the model tests, the proof of the merge's rank, and the bench with mutants and coverage on the
# patched copy, the flow through detailed routing with its bars, the repair stage and the spares on the flow's final
# layout with the same bars and the provision's, the constraints on the placed layout, and equivalence of the routed
# netlist with the patched RTL.
.PHONY: ci-rel15-bench ci-rel15-flow ci-rel15-early ci-rel15-equiv
ci-rel15-bench: rel15-sources
	$(PYTHON) -m pytest -q $(REL15_SRC)/tests/test_model.py
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) rel15-check-rank
	$(SIGNOFF) run $(REL15_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	    --out $(BUILD_DIR)/signoff-ci-$(REL15)

ci-rel15-flow: rel15-route
	$(PYTHON) scripts/check_route.py $(REL15_FLOW_DIR)/route
	$(PYTHON) scripts/check_floorplan.py $(REL15_FLOW_DIR)/route --final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) rel15-layout
	$(PYTHON) scripts/check_route.py $(REL15_FLOW_DIR)/eco --log eco.log
	$(PYTHON) scripts/check_route.py $(REL15_FINAL_DIR) --log layout.log
	$(PYTHON) scripts/check_spares.py $(REL15_FINAL_DIR)/$(TOP).def --marks $(REL15_FINAL_DIR)/do_not_touch.txt \
	    || $(call listed_open,rel15-check-spares)

ci-rel15-early: rel15-place
	$(SIGNOFF) run $(REL15_CONFIG) --early $(REL15_FLOW_DIR)/place/$(TOP).def -j $(SIGNOFF_JOBS) \
	    --out $(BUILD_DIR)/signoff-early-$(REL15)

ci-rel15-equiv: rel15-route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv RTL_FILES="$(REL15_RTL)" SYNTH_DIR=$(REL15_FLOW_DIR)/synth \
	    EQUIV_DIR=$(REL15_DIR)/equiv-route EQUIV_LAYOUT=$(REL15_FLOW_DIR)/route/$(TOP).def

# The rank of the merge's candidates proved for every state of the patched merge in one step: a total order, which
# is the sign order whenever the candidates lie within 2^30 ticks of each other or all within 2^31 ticks after one of
# them. The cases run the proof on the merge of 1.4 and on a copy of 1.5's without the rank, and expect it to fail.
YOSYS ?= yosys
MERGE_RANK_PROOF = read_slang $(1) --top bcr_merge; hierarchy -top bcr_merge; proc; \
    expose w:first_of_pair w:slot_time w:candidate; read_verilog -sv -formal tests/formal/merge_rank_check.sv; \
    hierarchy -top merge_rank_check; proc; flatten; async2sync; opt_clean; sat -seq 1 -prove-asserts -verify
MERGE_RANK_CASES_DIR := $(BUILD_DIR)/cases/rank

.PHONY: rel15-check-rank check-cases-rank
rel15-check-rank: rel15-sources
	@mkdir -p $(REL15_CHECKS_DIR)
	timeout 600 $(YOSYS) -p '$(call MERGE_RANK_PROOF,$(REL15_SRC)/rtl/bcr_merge.sv)' > $(REL15_CHECKS_DIR)/rank.log 2>&1 \
	    || { tail -n 40 $(REL15_CHECKS_DIR)/rank.log; exit 1; }
	@grep -q '^SAT proof finished - no model found: SUCCESS!' $(REL15_CHECKS_DIR)/rank.log \
	    || { echo "rel15-check-rank: no proof in $(REL15_CHECKS_DIR)/rank.log"; exit 1; }
	@echo "rel15-check-rank: the rank of the merge of 1.5 is proved"

check-cases-rank: rel14-sources rel15-sources
	@rm -rf $(MERGE_RANK_CASES_DIR) && mkdir -p $(MERGE_RANK_CASES_DIR)
	cp $(REL14_SRC)/rtl/bcr_merge.sv $(MERGE_RANK_CASES_DIR)/release_1.4.sv
	sed -e 's/first_of_pair\[j\]\[i\] = behind\[j\];/first_of_pair[j][i] = !sooner[i][j];/' \
	    $(REL15_SRC)/rtl/bcr_merge.sv > $(MERGE_RANK_CASES_DIR)/sign_only.sv
	@! cmp -s $(REL15_SRC)/rtl/bcr_merge.sv $(MERGE_RANK_CASES_DIR)/sign_only.sv \
	    || { echo "check-cases-rank: the sign-only copy is not changed"; exit 1; }
	@for case in release_1.4 sign_only; do \
	    timeout 600 $(YOSYS) -p '$(call MERGE_RANK_PROOF,$(MERGE_RANK_CASES_DIR)/'$$case'.sv)' \
	        > $(MERGE_RANK_CASES_DIR)/$$case.log 2>&1 && { echo "check-cases-rank: $$case passed the proof"; exit 1; }; \
	    grep -q '^SAT proof finished - model found: FAIL!' $(MERGE_RANK_CASES_DIR)/$$case.log \
	        || { echo "check-cases-rank: $$case ended without a counterexample"; tail -n 20 $(MERGE_RANK_CASES_DIR)/$$case.log; exit 1; }; \
	    echo "check-cases-rank: $$case fails the proof, as expected"; \
	done
