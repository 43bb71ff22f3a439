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
include tools/equiv.mk

# synthesis, floorplan and placement
NPRED ?= 10
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_SETTINGS := flow/settings.tcl
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl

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
	    $(FLOORPLAN_SCRIPT) flow/scan_swap.tcl flow/rams.tcl flow/pins.tcl flow/grid.tcl

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	$(PLACE_AND_ROUTE) $(FLOORPLAN_SCRIPT) > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || (tail -n 30 $(FLOORPLAN_DIR)/floorplan.log; rm -f $@; false)
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_DIR) || (rm -f $@; false)
	LAYOUT_DEF=$(FLOORPLAN_DIR)/$(TOP).def LAYOUT_IMAGE=$(FLOORPLAN_DIR)/floorplan.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(FLOORPLAN_DIR)/image.log 2>&1

# The committed pin order is renewed only on request. The floorplan check fails where it differs from the built one.
.PHONY: renew-pin-order
renew-pin-order: $(FLOORPLAN_DIR)/$(TOP).odb
	cp $(FLOORPLAN_DIR)/pin_order.tsv flow/pin_order.tsv

$(PLACE_DIR)/inputs.sha: FORCE | $(FLOORPLAN_DIR)/$(TOP).odb
	@$(STAMP) $@ $(FLOORPLAN_DIR)/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(FLOW_SETTINGS) flow/place.tcl flow/scan_chains.tcl flow/fanout_trees.tcl

$(PLACE_DIR)/$(TOP).odb: $(PLACE_DIR)/inputs.sha
	$(PLACE_AND_ROUTE) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || (tail -n 30 $(PLACE_DIR)/place.log; rm -f $@; false)
	$(PYTHON) scripts/check_floorplan.py $(PLACE_DIR) --placed || (rm -f $@; false)
	LAYOUT_DEF=$(PLACE_DIR)/$(TOP).def LAYOUT_IMAGE=$(PLACE_DIR)/place.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(PLACE_DIR)/image.log 2>&1

# clock tree, routing, final layout and hand-off views
CTS_DIR := $(BUILD_DIR)/cts
ROUTE_DIR := $(BUILD_DIR)/route
ECO_DIR := $(BUILD_DIR)/eco
FINAL_DIR := $(BUILD_DIR)/final
HANDOFF_DIR := $(BUILD_DIR)/handoff
LAYOUT_SCRIPTS := $(FLOW_SETTINGS) flow/scenes.tcl flow/reports.tcl flow/ram_clocks.tcl
export CTS_DIR ROUTE_DIR ECO_DIR FINAL_DIR HANDOFF_DIR

# The ECO stage runs on the routed database only where ECO=1, and the final layout then starts from its result.
# ECO_SCRIPT names its script: the frozen flow's own, or that of a later release.
ECO ?= 0
ECO_SCRIPT ?= flow/eco.tcl
# files that the ECO script reads besides the flow's
ECO_INPUTS ?=
# ROUTE_CLOCKS_SCRIPT names a later release's own clock steps, which the route stage sources before its first global
# route (tool hook route_clocks); the frozen flow has none.
ROUTE_CLOCKS_SCRIPT ?=
export ROUTE_CLOCKS_SCRIPT
ifeq ($(ECO),1)
FINAL_INPUT := $(ECO_DIR)/$(TOP).odb
else
FINAL_INPUT := $(ROUTE_DIR)/$(TOP).odb
endif

.PHONY: cts route eco final handoff
cts: $(CTS_DIR)/$(TOP).odb
route: $(ROUTE_DIR)/$(TOP).odb
eco: $(ECO_DIR)/$(TOP).odb
final: $(FINAL_DIR)/$(TOP).gds
handoff: $(HANDOFF_DIR)/views.sha

$(CTS_DIR)/inputs.sha: FORCE | $(PLACE_DIR)/$(TOP).odb
	@$(STAMP) $@ $(PLACE_DIR)/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(LAYOUT_SCRIPTS) flow/cts.tcl flow/cts_repair.tcl

$(CTS_DIR)/$(TOP).odb: $(CTS_DIR)/inputs.sha
	$(PLACE_AND_ROUTE) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || (tail -n 30 $(CTS_DIR)/cts.log; rm -f $@; false)
	$(PLACE_AND_ROUTE) flow/cts_repair.tcl > $(CTS_DIR)/repair.log 2>&1 || (tail -n 30 $(CTS_DIR)/repair.log; rm -f $@; false)

$(ROUTE_DIR)/inputs.sha: FORCE | $(CTS_DIR)/$(TOP).odb
	@$(STAMP) $@ $(CTS_DIR)/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(LAYOUT_SCRIPTS) flow/route.tcl $(ROUTE_CLOCKS_SCRIPT)

$(ROUTE_DIR)/$(TOP).odb: $(ROUTE_DIR)/inputs.sha
	$(PLACE_AND_ROUTE) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || (tail -n 30 $(ROUTE_DIR)/route.log; rm -f $@; false)

$(ECO_DIR)/inputs.sha: FORCE | $(ROUTE_DIR)/$(TOP).odb
	@$(STAMP) $@ $(ROUTE_DIR)/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(LAYOUT_SCRIPTS) $(ECO_SCRIPT) scripts/spef_scale.py \
	    $(ECO_INPUTS)

$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.sha
	PYTHON=$(PYTHON) $(PLACE_AND_ROUTE) $(ECO_SCRIPT) > $(ECO_DIR)/eco.log 2>&1 || (tail -n 30 $(ECO_DIR)/eco.log; rm -f $@; false)

$(FINAL_DIR)/inputs.sha: FORCE | $(FINAL_INPUT)
	@$(STAMP) $@ $(dir $(FINAL_INPUT))inputs.sha $(SDC_FILES) $(TOOL_FILES) $(LAYOUT_SCRIPTS) flow/finish.tcl \
	    scripts/gds_merge.py -- ECO=$(ECO)

$(FINAL_DIR)/$(TOP).odb: $(FINAL_DIR)/inputs.sha
	STAGE_INPUT=$(FINAL_INPUT) $(PLACE_AND_ROUTE) flow/finish.tcl > $(FINAL_DIR)/finish.log 2>&1 \
	    || (tail -n 30 $(FINAL_DIR)/finish.log; rm -f $@; false)

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).odb
	$(PYTHON) scripts/gds_merge.py $(FINAL_DIR)/$(TOP).def $@ > $(FINAL_DIR)/gds.log 2>&1 || (cat $(FINAL_DIR)/gds.log; rm -f $@; false)
	LAYOUT_DEF=$(FINAL_DIR)/$(TOP).def LAYOUT_IMAGE=$(FINAL_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(FINAL_DIR)/image.log 2>&1

# the small picture of the final layout in doc/, committed with this rule as its generator
.PHONY: picture
picture: $(FINAL_DIR)/$(TOP).gds
	LAYOUT_DEF=$(FINAL_DIR)/$(TOP).def LAYOUT_IMAGE=doc/layout.png LAYOUT_RESOLUTION=5 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(FINAL_DIR)/picture.log 2>&1

# hand-off views and their checks
include scripts/views.mk

# own checks, gate-level benches and Murphi models
include scripts/checks.mk
include tests/cases/cases.mk
include tests/cases/clocks.mk
include tests/gate/gate.mk
include model/model.mk
include eco/eco.mk
include eco/release_1.4.mk
include eco/release_1.5.mk

# continuous integration of the newest release, 1.5: model tests, the bench with mutants and coverage, the flow
# through detailed routing with its bars and the spares added, the constraints on the placed layout, and equivalence
# of the routed netlist with the RTL. The targets of releases 1.0 to 1.4 stay out of make and make ci.
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS := 8

.PHONY: all ci ci-model ci-cases ci-bench ci-benches ci-eco1 ci-flow ci-eco1-layout ci-eco2-layout ci-early ci-equiv \
    signoff
all: rel15-handoff

# The bench runs beside the flow, each on half the machine.
ci: ci-model ci-cases
	$(MAKE) -O -j 2 ci-rel15-bench ci-rel15-flow
	$(MAKE) ci-rel15-early ci-rel15-equiv
	@echo "ci: every step passed"

ci-model: rel15-sources
	$(PYTHON) -m pytest -q $(REL15_SRC)/tests/test_model.py

# the own checks on their small bad and good cases
ci-cases: check-cases-scripts check-cases-views check-cases-release-digests check-cases-rank

ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff-ci

ci-benches:
	$(MAKE) ci-bench
	$(MAKE) ci-eco1
	$(MAKE) ci-eco3

# release 1.1: the patches applied, the model tests, and the bench with mutants and coverage on the patched RTL
ci-eco1: eco1-sources
	$(PYTHON) -m pytest -q $(ECO1_SRC)/tests/test_model.py
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	    --out $(BUILD_DIR)/signoff-ci-$(ECO1)

ci-flow: route
	$(PYTHON) scripts/check_route.py $(ROUTE_DIR)
	$(PYTHON) scripts/check_floorplan.py $(ROUTE_DIR) --final
	$(MAKE) ci-eco1-layout
	$(MAKE) ci-eco2-layout

# release 1.1: the edit on the final layout of 1.0, held to the same routing bars
ci-eco1-layout: eco1-layout
	$(PYTHON) scripts/check_route.py $(ECO1_FINAL_DIR) --log layout.log

# release 1.2: the spares on the final layout of 1.1, held to the routing bars and the provision's
ci-eco2-layout: eco2-layout
	$(PYTHON) scripts/check_route.py $(ECO2_FINAL_DIR) --log layout.log
	$(PYTHON) scripts/check_spares.py $(ECO2_FINAL_DIR)/$(TOP).def --marks $(ECO2_FINAL_DIR)/do_not_touch.txt

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(TOP).def -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff-early

ci-equiv: route
	$(MAKE) equiv EQUIV_LAYOUT=$(ROUTE_DIR)/$(TOP).def

# The whole sign-off of each release in SIGNOFF_RELEASES on layouts rebuilt from the checkout, each followed by the
# project's own checks, the checks of the hand-off views, the gate-level benches and equivalence. Each release in
# SIGNOFF_REBUILT (1.0 to 1.2) is rebuilt, and its final DEF, GDS and netlist are held to the digests of its release
# run (step rebuilt-RELEASE).
# Every step runs to its end and leaves its log and exit code in SIGNOFF_STEP_DIR. An own check whose step name
# stands as a key in signoff/pending is reported as open; any other miss fails the target, which names every step
# that failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv from the runs.
RELEASES := 1.0 1.1 1.2 1.3 1.4 1.5
SIGNOFF_RELEASES ?= 1.5
SIGNOFF_REBUILT ?=
SIGNOFF_PENDING := signoff/pending

# In make ci, a miss of an own check that signoff/pending lists under KEY is reported as open; any other fails.
listed_open = { grep -q '^$(1)[[:space:]]' $(SIGNOFF_PENDING) && echo "ci: $(1) missed, and stands open in $(SIGNOFF_PENDING)"; }
SIGNOFF_FLAGS ?=
SIGNOFF_STEP_DIR := $(BUILD_DIR)/signoff-steps

ifneq ($(filter-out $(RELEASES),$(SIGNOFF_RELEASES)),)
$(error SIGNOFF_RELEASES names $(filter-out $(RELEASES),$(SIGNOFF_RELEASES)), which is not one of $(RELEASES))
endif
ifneq ($(filter-out 1.0 1.1 1.2,$(SIGNOFF_REBUILT)),)
$(error SIGNOFF_REBUILT names $(filter-out 1.0 1.1 1.2,$(SIGNOFF_REBUILT)), which has no digests)
endif

# The sign-offs run one at a time with one make job beside them, at 6 jobs each: 43,783 MB at most in signoff-12,
# while 7 jobs beside three steps filled the 48 GB (signoff-eco2-1), and 8 jobs beside one step ran out of memory
# in signoff-14, whose sign-off of 1.3 was killed after 36 minutes.
SIGNOFF_PARALLEL := 2
SIGNOFF_STEP_JOBS := 6

# The sign-off's LVS crashes without a writable home folder, so make signoff refuses to start without one.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifeq ($(shell test -n "$$HOME" && test -d "$$HOME" && test -w "$$HOME" && echo writable),)
$(error signoff: HOME is unset or not a writable folder; the sign-off's LVS needs one)
endif
endif

# A release's own steps share its check folder, so they run one after the other, those that read the sign-off's
# results last.
SIGNOFF_AFTER := check-power check-views
SIGNOFF_OWN := check-power-runs $(filter-out $(SIGNOFF_AFTER),$(CHECKS)) gate equiv $(SIGNOFF_AFTER)
SIGNOFF_OWN_ECO1 := $(addprefix $(ECO1)-,check-power-runs $(filter-out $(SIGNOFF_AFTER),$(ECO1_CHECKS)) gate equiv \
    $(SIGNOFF_AFTER))
SIGNOFF_OWN_ECO2 := $(addprefix $(ECO2)-,check-power-runs $(filter-out $(SIGNOFF_AFTER),$(ECO2_CHECKS)) \
    check-density gate equiv $(SIGNOFF_AFTER))
SIGNOFF_OWN_ECO3 := $(addprefix $(ECO3)-,check-power-runs $(filter-out $(SIGNOFF_AFTER),$(ECO3_CHECKS)) \
    check-density gate equiv check-layers $(SIGNOFF_AFTER))
SIGNOFF_OWN_REL14 := $(addprefix $(REL14)-,check-power-runs $(filter-out $(SIGNOFF_AFTER),$(REL14_CHECKS)) \
    check-density gate equiv $(SIGNOFF_AFTER))
SIGNOFF_OWN_REL15 := $(addprefix $(REL15)-,check-power-runs $(filter-out $(SIGNOFF_AFTER),$(REL15_CHECKS)) \
    check-density check-rank gate equiv $(SIGNOFF_AFTER))

SIGNOFF_STEPS_1.0 := sign-off $(SIGNOFF_OWN)
SIGNOFF_STEPS_1.1 := $(ECO1)-sign-off $(SIGNOFF_OWN_ECO1)
SIGNOFF_STEPS_1.2 := $(ECO2)-sign-off $(SIGNOFF_OWN_ECO2)
SIGNOFF_STEPS_1.3 := $(ECO3)-sign-off $(SIGNOFF_OWN_ECO3)
SIGNOFF_STEPS_1.4 := $(REL14)-sign-off $(SIGNOFF_OWN_REL14)
SIGNOFF_STEPS_1.5 := $(REL15)-sign-off $(SIGNOFF_OWN_REL15)
SIGNOFF_STEPS := $(foreach release,$(RELEASES),\
    $(if $(filter $(release),$(SIGNOFF_RELEASES)),$(SIGNOFF_STEPS_$(release)),\
    $(if $(filter $(release),$(SIGNOFF_REBUILT)),rebuilt-$(release))))
SIGNOFF_RUNS := $(filter %sign-off,$(SIGNOFF_STEPS))

chain_steps = $(if $(word 2,$(1)),$(eval step-$(word 2,$(1)): | step-$(word 1,$(1)))$(call chain_steps,$(wordlist 2,$(words $(1)),$(1))))
$(call chain_steps,$(SIGNOFF_RUNS))
$(call chain_steps,$(SIGNOFF_OWN))
$(call chain_steps,$(SIGNOFF_OWN_ECO1))
$(call chain_steps,$(SIGNOFF_OWN_ECO2))
$(call chain_steps,$(SIGNOFF_OWN_ECO3))
$(call chain_steps,$(SIGNOFF_OWN_REL14))
$(call chain_steps,$(SIGNOFF_OWN_REL15))

# release 1.0. The scan definition is built by a make of its own with the routed netlist named, since NETLIST is
# exported and a step's make would otherwise take the synthesis netlist's folder; the gate benches read it too, so
# they wait for it.
.PHONY: final-scan-def
final-scan-def: $(FINAL_DIR)/$(TOP).odb
	$(MAKE) scan-def NETLIST=$(FINAL_DIR)/$(TOP).v

step-sign-off: STEP = $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_STEP_JOBS) $(SIGNOFF_FLAGS)
step-sign-off: final final-scan-def
$(addprefix step-,$(CHECKS) check-power-runs): step-%: handoff
$(addprefix step-,$(CHECKS) check-power-runs): STEP = $(MAKE) $* CHECK_LAYOUT_DIR=$(FINAL_DIR) SIGNOFF_IR_DIR=$(BUILD_DIR)/signoff/$(TOP)/ir
step-check-power step-check-views: step-sign-off
step-check-views: STEP = $(MAKE) check-views
step-gate: handoff final-scan-def
step-gate: STEP = $(MAKE) -k gate NETLIST=$(FINAL_DIR)/$(TOP).v
step-equiv: handoff
step-equiv: STEP = $(MAKE) equiv EQUIV_LAYOUT=$(FINAL_DIR)/$(TOP).def

# release 1.1
step-$(ECO1)-sign-off: STEP = $(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_STEP_JOBS) $(SIGNOFF_FLAGS)
step-$(ECO1)-sign-off: eco1-final eco1-scan-def eco1-synth
$(addprefix step-$(ECO1)-,$(ECO1_CHECKS) check-power-runs check-views gate): eco1-handoff eco1-sources
step-$(ECO1)-gate: eco1-scan-def
step-$(ECO1)-check-power step-$(ECO1)-check-views: step-$(ECO1)-sign-off
step-$(ECO1)-equiv: eco1-handoff eco1-synth

# release 1.2. The 1.3 layout runs the clock-room check of 1.2 in its check folder, so the own steps of 1.2 wait for it.
step-$(ECO2)-sign-off: STEP = $(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_STEP_JOBS) $(SIGNOFF_FLAGS)
step-$(ECO2)-sign-off: eco2-final eco2-scan-def eco1-synth
$(addprefix step-$(ECO2)-,$(ECO2_CHECKS) check-power-runs check-density check-views gate): eco2-handoff eco1-sources
step-$(ECO2)-gate: eco2-scan-def
step-$(ECO2)-check-power step-$(ECO2)-check-views: step-$(ECO2)-sign-off
step-$(ECO2)-equiv: eco2-handoff eco1-synth
step-$(ECO2)-check-power-runs: | $(ECO3_FINAL_DIR)/$(TOP).odb

# release 1.3. Its view checks hold the LEF pins to those of 1.0, so 1.0's views are made too.
step-$(ECO3)-sign-off: STEP = $(SIGNOFF) run $(ECO3_CONFIG) -j $(SIGNOFF_STEP_JOBS) $(SIGNOFF_FLAGS)
step-$(ECO3)-sign-off: eco3-final eco3-scan-def eco3-synth
$(addprefix step-$(ECO3)-,$(ECO3_CHECKS) check-power-runs check-density check-layers gate): eco3-final eco3-sources
step-$(ECO3)-gate: eco3-scan-def
step-$(ECO3)-check-power step-$(ECO3)-check-views: step-$(ECO3)-sign-off
step-$(ECO3)-check-views: eco3-handoff handoff
step-$(ECO3)-equiv: eco3-final eco3-synth

# release 1.4
step-$(REL14)-sign-off: STEP = $(SIGNOFF) run $(REL14_CONFIG) -j $(SIGNOFF_STEP_JOBS) $(SIGNOFF_FLAGS)
step-$(REL14)-sign-off: rel14-final rel14-scan-def
$(addprefix step-$(REL14)-,$(REL14_CHECKS) check-power-runs check-density gate equiv): rel14-final
step-$(REL14)-gate: rel14-scan-def
step-$(REL14)-check-power step-$(REL14)-check-views: step-$(REL14)-sign-off
step-$(REL14)-check-views: rel14-handoff

# release 1.5
step-$(REL15)-sign-off: STEP = $(SIGNOFF) run $(REL15_CONFIG) -j $(SIGNOFF_STEP_JOBS) $(SIGNOFF_FLAGS)
step-$(REL15)-sign-off: rel15-final rel15-scan-def
$(addprefix step-$(REL15)-,$(REL15_CHECKS) check-power-runs check-density gate equiv): rel15-final
step-$(REL15)-gate: rel15-scan-def
step-$(REL15)-check-power step-$(REL15)-check-views: step-$(REL15)-sign-off
step-$(REL15)-check-views: rel15-handoff

# digests of the released layouts
RELEASE_DIGESTS := signoff/release_digests.tsv
DIGEST_RELEASES := 1.0 1.1 1.2
RELEASE_FINAL_1.0 := $(FINAL_DIR)
RELEASE_FINAL_1.1 := $(ECO1_FINAL_DIR)
RELEASE_FINAL_1.2 := $(ECO2_FINAL_DIR)
RELEASE_FINAL_1.3 := $(ECO3_FINAL_DIR)
release_files = $(foreach suffix,def gds v,$(1):$(patsubst $(BUILD_DIR)/%,%,$(RELEASE_FINAL_$(1)))/$(TOP).$(suffix))

step-rebuilt-1.0: $(FINAL_DIR)/$(TOP).gds
step-rebuilt-1.1: $(ECO1_FINAL_DIR)/$(TOP).gds
step-rebuilt-1.2: $(ECO2_FINAL_DIR)/$(TOP).gds
step-rebuilt-1.3: $(ECO3_FINAL_DIR)/$(TOP).gds
$(addprefix step-rebuilt-,$(RELEASES)): STEP = $(PYTHON) scripts/release_digests.py check $(RELEASE_DIGESTS) \
    $(BUILD_DIR) $(call release_files,$(patsubst rebuilt-%,%,$*))

# The table is renewed only on request, from the layouts in the build folder as they stand, after a release run.
.PHONY: renew-release-digests
renew-release-digests:
	$(PYTHON) scripts/release_digests.py renew $(RELEASE_DIGESTS) $(BUILD_DIR) \
	    $(foreach release,$(DIGEST_RELEASES),$(call release_files,$(release)))

# the digest check on its small good and bad cases, run by the case rule of tests/cases/cases.mk with the lists given
# on make's command line
RELEASE_DIGEST_CASES_FAIL := release_digests_changed release_digests_missing release_digests_unchecked \
    release_digests_undigested
RELEASE_DIGEST_CASES_PASS := release_digests_same release_digests_stamped
RELEASE_DIGEST_CASE_CHECK = $(PYTHON) scripts/release_digests.py check $(CASES_DIR)/release_digests.tsv
.PHONY: check-cases-release-digests

check-cases-release-digests:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) CASES_FAIL="$(RELEASE_DIGEST_CASES_FAIL)" \
	    CASES_PASS="$(RELEASE_DIGEST_CASES_PASS)" $(addprefix case-,$(RELEASE_DIGEST_CASES_FAIL) $(RELEASE_DIGEST_CASES_PASS))
	@echo "check-cases-release-digests: $(words $(RELEASE_DIGEST_CASES_FAIL)) cases failed and" \
	    "$(words $(RELEASE_DIGEST_CASES_PASS)) passed, as expected"

$(CASES_OUT)/release_digests_%/final/$(TOP).def: $(CASES_DIR)/gen_release_digests.py
	$(PYTHON) $< $* $(CASES_OUT)/release_digests_$*

$(addprefix case-release_digests_,same stamped changed missing): case-%: $(CASES_OUT)/%/final/$(TOP).def
$(addprefix case-release_digests_,same stamped changed missing): CASE_RUN = $(RELEASE_DIGEST_CASE_CHECK) \
    $(CASES_OUT)/$* $(call release_files,1.0)
case-release_digests_unchecked case-release_digests_undigested: $(CASES_OUT)/release_digests_same/final/$(TOP).def
case-release_digests_unchecked: CASE_RUN = $(RELEASE_DIGEST_CASE_CHECK) $(CASES_OUT)/release_digests_same \
    $(filter-out %.v,$(call release_files,1.0))
case-release_digests_undigested: CASE_RUN = $(RELEASE_DIGEST_CASE_CHECK) $(CASES_OUT)/release_digests_same \
    $(call release_files,1.1)

# A step target never fails and leaves no file, so that make runs it every time and runs what follows it.
step-%:
	@mkdir -p $(SIGNOFF_STEP_DIR)
	@start=$$(date +%s); status=0; \
	$(or $(STEP),$(MAKE) $*) > $(SIGNOFF_STEP_DIR)/$*.log 2>&1 || status=$$?; \
	echo $$status > $(SIGNOFF_STEP_DIR)/$*.status; \
	echo "signoff: step $* exited with $$status after $$(( ($$(date +%s) - start) / 60 )) min"

# Peak memory of the machine is sampled every 5 s while the steps run. The sign-offs are named first, so that make
# builds their inputs ahead of the other steps'.
signoff:
	rm -rf $(SIGNOFF_STEP_DIR) && mkdir -p $(SIGNOFF_STEP_DIR)
	@echo "signoff: in full $(or $(SIGNOFF_RELEASES),none); held to $(RELEASE_DIGESTS):" \
	    "$(or $(SIGNOFF_REBUILT),none)"
	@sh scripts/peak_memory.sh $(SIGNOFF_STEP_DIR)/peak_memory.txt & sampler=$$!; \
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) $(addprefix step-,$(SIGNOFF_RUNS) $(filter-out $(SIGNOFF_RUNS),$(SIGNOFF_STEPS))); \
	kill $$sampler; echo "signoff: peak memory in use $$(cat $(SIGNOFF_STEP_DIR)/peak_memory.txt) MB"
	@failed=""; open=""; \
	for name in $(SIGNOFF_STEPS); do \
	    status=$$(cat $(SIGNOFF_STEP_DIR)/$$name.status 2>/dev/null || echo "not run"); \
	    test "$$status" = 0 && continue; \
	    echo "signoff: step $$name: $$status"; \
	    if grep -q "^$$name[[:space:]]" $(SIGNOFF_PENDING) 2>/dev/null; then open="$$open $$name"; else failed="$$failed $$name"; fi; \
	done; \
	test -z "$$open" || echo "signoff: open in $(SIGNOFF_PENDING):$$open"; \
	test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }; \
	echo "signoff: every step passed or is listed as open"
