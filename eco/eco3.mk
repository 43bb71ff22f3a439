# Release 1.3: a sticky buffer-full status bit and new version codes, made in the metal layers of release 1.2's
# final layout with its spare cells alone. The patches of 1.3 apply over those of 1.1 to a copy of the sources.
ECO3 := eco3
ECO3_DIR := $(BUILD_DIR)/$(ECO3)
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := eco/rtl_1.3.patch $(wildcard eco/tb_1.3.patch eco/model_1.3.patch eco/gate_1.3.patch)
export ECO3_DIR ECO3_SRC

.PHONY: eco3-sources eco3-synth
eco3-sources: $(ECO3_DIR)/design.json

$(ECO3_DIR)/sources.sha: FORCE
	@$(STAMP) $@ $(ECO1_COPIED) $(ECO1_PATCHES) $(ECO3_PATCHES) eco/eco.mk eco/eco3.mk eco/design.py

# patched copy of the sources, and a design description that names it
$(ECO3_DIR)/design.json: $(ECO3_DIR)/sources.sha
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	tar -cf - $(ECO1_COPIED) | tar -xf - -C $(ECO3_SRC)
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES); do \
	    patch -d $(ECO3_SRC) -p1 --quiet --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/design.py $(ECO3_SRC)/design.json $(ECO3_SRC) > $@

# the patched RTL, synthesized as release 1.0 was, for the equivalence proofs and the sign-off's synthesis file
ECO3_RTL = $(addprefix $(ECO3_SRC)/,$(RTL_FILES))
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_CONFIG := signoff/$(TOP)_$(ECO3).toml
ECO3_SIGNOFF_DIR := $(BUILD_DIR)/signoff/$(TOP)_$(ECO3)

eco3-synth: $(ECO3_SYNTH_DIR)/$(TOP).v

$(ECO3_SYNTH_DIR)/inputs.sha: $(ECO3_DIR)/design.json FORCE
	@$(STAMP) $@ $(ECO3_RTL) $(SDC_FILES) $(TOOL_FILES) -- NPRED=$(NPRED)

$(ECO3_SYNTH_DIR)/$(TOP).v: $(ECO3_SYNTH_DIR)/inputs.sha
	RTL_FILES="$(ECO3_RTL)" SYNTH_DIR=$(ECO3_SYNTH_DIR) $(SYNTHESIZE) > $(ECO3_SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -n 30 $(ECO3_SYNTH_DIR)/synth.log; false)

# Release 1.3 in CI: the patches applied, the model tests, and the bench with coverage on the patched RTL. Its mutants
# (ten minutes) are left to the sign-off, and so is the metal edit, which waits for 1.2's layout and its clock room
# and would take CI from about 33 to about 45 minutes.
.PHONY: ci-eco3
ci-eco3: eco3-sources
	$(PYTHON) -m pytest -q $(ECO3_SRC)/tests/test_model.py
	$(SIGNOFF) run $(ECO3_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff-ci-$(ECO3)

# layout: the plan's pin changes on release 1.2's final database, the changed nets routed again, then streamed
ECO3_FINAL_DIR := $(ECO3_DIR)/final
ECO3_HANDOFF_DIR := $(ECO3_DIR)/handoff
ECO3_HANDOFF_WORK := $(ECO3_DIR)/handoff-work
ECO3_CHECKS_DIR := $(ECO3_DIR)/checks
ECO3_GATE_DIR := $(ECO3_DIR)/gate
ECO3_PLAN := $(ECO3_FINAL_DIR)/plan.tsv
ECO3_CLOCK_ROOM := $(ECO2_CHECKS_DIR)/clock_room/clusters.tsv
ECO3_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO3_ANTENNAS := tools/metal/antennas.tcl

.PHONY: eco3-layout eco3-final
eco3-layout: $(ECO3_FINAL_DIR)/$(TOP).odb
eco3-final: $(ECO3_FINAL_DIR)/$(TOP).gds

$(ECO3_FINAL_DIR)/inputs.sha: FORCE | $(ECO2_FINAL_DIR)/$(TOP).gds
	@$(STAMP) $@ $(ECO2_FINAL_DIR)/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(LAYOUT_SCRIPTS) eco/metal.tcl \
	    eco/metal_plan.py scripts/clock_room.tcl $(ECO3_ANTENNAS)

# The plan reads the clock room of 1.2 to give the new flop a leaf.
$(ECO3_FINAL_DIR)/$(TOP).odb: $(ECO3_FINAL_DIR)/inputs.sha
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco2-check-clock-room > $(ECO3_FINAL_DIR)/clock_room.log 2>&1 \
	    || (tail -n 30 $(ECO3_FINAL_DIR)/clock_room.log; false)
	$(PYTHON) eco/metal_plan.py $(ECO2_FINAL_DIR)/$(TOP).v $(ECO2_FINAL_DIR)/$(TOP).def $(ECO3_LIBERTY) \
	    $(ECO3_CLOCK_ROOM) $(ECO3_PLAN)
	METAL_PLAN=$(ECO3_PLAN) METAL_ANTENNAS=$(ECO3_ANTENNAS) $(PLACE_AND_ROUTE) eco/metal.tcl > $(ECO3_FINAL_DIR)/layout.log 2>&1 \
	    || (tail -n 30 $(ECO3_FINAL_DIR)/layout.log; rm -f $@; false)
	@grep '^eco3: ' $(ECO3_FINAL_DIR)/layout.log | cut -c 1-200

$(ECO3_FINAL_DIR)/$(TOP).gds: $(ECO3_FINAL_DIR)/$(TOP).odb
	$(PYTHON) scripts/gds_merge.py $(ECO3_FINAL_DIR)/$(TOP).def $@ > $(ECO3_FINAL_DIR)/gds.log 2>&1 \
	    || (cat $(ECO3_FINAL_DIR)/gds.log; rm -f $@; false)
	LAYOUT_DEF=$(ECO3_FINAL_DIR)/$(TOP).def LAYOUT_IMAGE=$(ECO3_FINAL_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(ECO3_FINAL_DIR)/image.log 2>&1

# hand-off views of release 1.3, made as those of 1.2 are, and the spare map with the function of each used spare
# and the cells that the change frees
ECO3_SPARE_MAP := $(ECO3_HANDOFF_DIR)/$(TOP)_spares.tsv
ECO3_SCAN_DEF := $(ECO3_GATE_DIR)/final/scan_chains.def
ECO3_SCAN_BASE := doc/scan_chains_1.2.def
# The metal-only edit puts back every do-not-touch mark that it lifts and writes no marks file, so 1.2's is read.
ECO3_MARKS := $(ECO2_FINAL_DIR)/do_not_touch.txt
# the spare flops that the plan uses, which belong on a scan chain
ECO3_USED_FLOPS = awk -F'\t' '$$1 == "\# used" && $$2 ~ /_flop[0-9]+$$/ {print $$2}' $(ECO3_PLAN)

.PHONY: eco3-handoff eco3-checks eco3-check-views eco3-check-scan eco3-check-spares eco3-check-clock-room \
    eco3-check-layers eco3-gate eco3-equiv eco3-scan-def eco3-renew-scan-def
eco3-handoff: $(ECO3_HANDOFF_DIR)/views.sha

ECO3_HANDOFF_STEP_RUN = $(PLACE_AND_ROUTE) flow/handoff.tcl > $(ECO3_HANDOFF_WORK)/$(1).log 2>&1 \
    || { tail -n 30 $(ECO3_HANDOFF_WORK)/$(1).log; exit 1; }
$(ECO3_HANDOFF_DIR)/inputs.sha: FORCE | $(ECO3_FINAL_DIR)/$(TOP).gds
	@$(STAMP) $@ $(ECO3_FINAL_DIR)/inputs.sha $(ECO3_PLAN) $(SDC_FILES) $(TOOL_FILES) $(FLOW_SETTINGS) flow/handoff.tcl \
	    scripts/spef_scale.py scripts/check_spares.py

$(ECO3_HANDOFF_DIR)/views.sha: $(ECO3_HANDOFF_DIR)/inputs.sha
	find $(ECO3_HANDOFF_DIR) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	rm -rf $(ECO3_HANDOFF_WORK) && mkdir -p $(ECO3_HANDOFF_WORK)/constraints
	for sdc in $(SDC_FILES); do sed -e '/set_driving_cell/d' $$sdc > $(ECO3_HANDOFF_WORK)/constraints/$$(basename $$sdc); done
	cp $(ECO3_FINAL_DIR)/$(TOP).v $(ECO3_FINAL_DIR)/$(TOP).gds $(ECO3_HANDOFF_DIR)/
	export FINAL_DIR=$(ECO3_FINAL_DIR) HANDOFF_DIR=$(ECO3_HANDOFF_DIR) HANDOFF_WORK=$(ECO3_HANDOFF_WORK); \
	HANDOFF_STEP=parasitics PYTHON=$(PYTHON) $(OPENROAD) -threads 4 -no_splash -exit flow/handoff.tcl \
	    > $(ECO3_HANDOFF_WORK)/parasitics.log 2>&1 || { tail -n 30 $(ECO3_HANDOFF_WORK)/parasitics.log; exit 1; }; \
	HANDOFF_STEP=abstract $(call ECO3_HANDOFF_STEP_RUN,abstract); \
	for mode in $(HANDOFF_MODES); do HANDOFF_STEP=constraints HANDOFF_MODE=$$mode $(call ECO3_HANDOFF_STEP_RUN,constraints.$$mode); done; \
	for corner in $(HANDOFF_CORNERS); do HANDOFF_STEP=model HANDOFF_CORNER=$$corner $(call ECO3_HANDOFF_STEP_RUN,model.$$corner); done
	$(PYTHON) scripts/check_spares.py $(ECO3_FINAL_DIR)/$(TOP).def --marks $(ECO3_MARKS) --used $(ECO3_PLAN) \
	    --map $(ECO3_SPARE_MAP) > $(ECO3_HANDOFF_WORK)/spares.log 2>&1 || { cat $(ECO3_HANDOFF_WORK)/spares.log; exit 1; }
	@$(STAMP) $@ $(addprefix $(ECO3_HANDOFF_DIR)/,$(HANDOFF_VIEWS) $(notdir $(ECO3_SPARE_MAP)))

# The project's own checks on the 1.3 layout, those of 1.2 with the plan given to the scan and spare checks. Density
# at placement is left out as in 1.1 and 1.2: the edit fails on any change of a cell's master, place or orientation.
ECO3_CHECKS := $(ECO2_CHECKS)
ECO3_CHECK_VARIABLES = CHECK_LAYOUT_DIR=$(ECO3_FINAL_DIR) CHECKS_DIR=$(ECO3_CHECKS_DIR) \
    SIGNOFF_IR_DIR=$(ECO3_SIGNOFF_DIR)/ir BENCH_FILES="$(ECO3_SRC)/tb/bcr_tb_pkg.sv $(ECO3_SRC)/tb/bcr_tb.sv"

eco3-checks: eco3-sources
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix $(ECO3)-,$(ECO3_CHECKS)) $(ECO3)-check-layers

eco3-check-%:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-$* $(ECO3_CHECK_VARIABLES)

# the used spare flop on its chain, every other spare flop off the chains
eco3-check-scan:
	$(PYTHON) scripts/check_scan.py $(ECO3_FINAL_DIR)/$(TOP).def --used $(ECO3_PLAN)

# every unused spare tied as in 1.2, the used ones on the plan's nets and the freed cells' outputs open
eco3-check-spares:
	$(PYTHON) scripts/check_spares.py $(ECO3_FINAL_DIR)/$(TOP).def --marks $(ECO3_MARKS) --used $(ECO3_PLAN)

# the clock room after the change, then the leaf of the used flop as it is now and as 1.2's table foretold it
eco3-check-clock-room:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-clock-room $(ECO3_CHECK_VARIABLES)
	@flop=$$($(ECO3_USED_FLOPS)); \
	leaf=$$(awk -F'\t' -v flop="$$flop" '$$1 == flop && $$2 == "CLK" {print $$3}' $(ECO3_PLAN)); \
	test -n "$$leaf" || { echo "eco3-check-clock-room: $(ECO3_PLAN) puts no spare flop on a clock leaf"; exit 1; }; \
	echo "the leaf of $$flop in 1.3:"; \
	awk -F'\t' -v leaf="$$leaf" 'NR == 1 || $$1 == leaf' $(ECO3_CHECKS_DIR)/clock_room/leaves.tsv; \
	echo "its cluster in the table of 1.2:"; \
	awk -F'\t' -v cluster="$${flop%_flop*}" 'NR == 1 || $$1 == cluster' $(ECO3_CLOCK_ROOM)

# only Metal1 to Metal5 and Via1 to Via4 may differ from 1.2's GDS
eco3-check-layers:
	@mkdir -p $(ECO3_CHECKS_DIR)
	$(PYTHON) eco/mask_layers.py $(ECO2_FINAL_DIR)/$(TOP).gds $(ECO3_FINAL_DIR)/$(TOP).gds \
	    --table $(ECO3_CHECKS_DIR)/mask_layers.tsv

eco3-check-views:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-views FINAL_DIR=$(ECO3_FINAL_DIR) HANDOFF_DIR=$(ECO3_HANDOFF_DIR) \
	    VIEW_CHECKS_DIR=$(ECO3_CHECKS_DIR)/views SIGNOFF_TIMING_DIR=$(ECO3_SIGNOFF_DIR)/timing \
	    HANDOFF_VIEWS="$(HANDOFF_VIEWS) $(notdir $(ECO3_SPARE_MAP))"
	$(PYTHON) eco/same_pins.py $(HANDOFF_DIR)/$(TOP).lef $(ECO3_HANDOFF_DIR)/$(TOP).lef

# The gate-level benches of 1.3 on its netlist, with the status bench. The scan table is read with the used flop
# named, in case the benches have to make it.
ECO3_GATE_SOURCES = $(ECO3_SRC)/tb/bcr_tb_pkg.sv $(ECO3_SRC)/tests/gate/gate_tb.sv tests/gate/sg13g2_slgcp_1.v \
    $(ECO3_GATE_DIR)/cells.v $(wildcard tb/models/*.v)

eco3-gate: eco3-sources
	SCAN_USED_SPARES="$$($(ECO3_USED_FLOPS))" $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k gate gate-status \
	    NETLIST=$(ECO3_FINAL_DIR)/$(TOP).v GATE_DIR=$(ECO3_GATE_DIR) GATE_SOURCES="$(ECO3_GATE_SOURCES)"

# Scan definition of 1.3, with its committed copy. The used spare flop joins a chain, so below its title line it
# must equal 1.2's with that flop inserted and nothing else changed. It is read from the layout, which is made first.
eco3-scan-def: eco3-layout
	SCAN_USED_SPARES="$$($(ECO3_USED_FLOPS))" $(MAKE) -f $(firstword $(MAKEFILE_LIST)) scan-def \
	    NETLIST=$(ECO3_FINAL_DIR)/$(TOP).v GATE_DIR=$(ECO3_GATE_DIR) SCAN_DEF_RENEW=eco3-renew-scan-def
	$(PYTHON) eco/scan_inserted.py $(ECO3_SCAN_BASE) $(ECO3_SCAN_DEF) --used $(ECO3_PLAN)

eco3-renew-scan-def: eco3-scan-def
	cp $(ECO3_SCAN_DEF) doc/scan_chains_1.3.def

# The 1.3 layout's netlist proved equal to the patched RTL of 1.3. The new register keeps the name of the spare
# flop that holds it, so the proof is given the register that the flop stands for.
ECO3_REGISTER := u_core_regs.buffer_was_full
ECO3_REGISTER_MAP := $(ECO3_DIR)/equiv/registers.tsv

eco3-equiv: $(ECO3_SYNTH_DIR)/$(TOP).v
	@mkdir -p $(dir $(ECO3_REGISTER_MAP))
	@flops=$$($(ECO3_USED_FLOPS)); test "$$(echo $$flops | wc -w)" = 1 \
	    || { echo "eco3-equiv: the plan uses the spare flops '$$flops', where one holds $(ECO3_REGISTER)"; exit 1; }; \
	printf '%s\t%s\n' $$flops $(ECO3_REGISTER) > $(ECO3_REGISTER_MAP)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv RTL_FILES="$(ECO3_RTL)" SYNTH_DIR=$(ECO3_SYNTH_DIR) \
	    EQUIV_DIR=$(ECO3_DIR)/equiv EQUIV_LAYOUT=$(ECO3_FINAL_DIR)/$(TOP).def EQUIV_REGISTER_MAP=$(ECO3_REGISTER_MAP)

# Region density at placement with the spares in, as for 1.2: the edit moves no cell, so the figure is 1.2's and the
# check stays open.
ECO3_DENSITY_DIR := $(ECO3_DIR)/density
.PHONY: eco3-check-density
eco3-check-density:
	@mkdir -p $(ECO3_DENSITY_DIR)
	$(PYTHON) eco/spare_density.py $(PLACE_DIR)/$(TOP).def $(ECO3_FINAL_DIR)/$(TOP).def $(ECO3_DENSITY_DIR)/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py $(ECO3_DENSITY_DIR) --placed --density
