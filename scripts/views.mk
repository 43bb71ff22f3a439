# hand-off views: GDS, LEF abstract, netlist, SDC by mode, and Liberty and SPEF by corner. The hand-off folder
# holds the views and its two stamps alone, and each step's inputs and log go to HANDOFF_WORK.
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift capture bist
HANDOFF_WORK ?= $(HANDOFF_DIR)-work
HANDOFF_VIEWS := $(TOP).gds $(TOP).lef $(TOP).v $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)
export HANDOFF_WORK

HANDOFF_STEP_RUN = $(PLACE_AND_ROUTE) flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
    || { tail -n 30 $(HANDOFF_WORK)/$(1).log; exit 1; }

$(HANDOFF_DIR)/inputs.sha: FORCE | $(FINAL_DIR)/$(TOP).gds
	@$(STAMP) $@ $(FINAL_DIR)/inputs.sha $(SDC_FILES) $(TOOL_FILES) $(FLOW_SETTINGS) flow/handoff.tcl scripts/spef_scale.py

# The parasitics come first, since the constraints and the models are timed on them.
$(HANDOFF_DIR)/views.sha: $(HANDOFF_DIR)/inputs.sha
	find $(HANDOFF_DIR) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	rm -rf $(HANDOFF_WORK) && mkdir -p $(HANDOFF_WORK)/constraints
	for sdc in $(SDC_FILES); do sed -e '/set_driving_cell/d' $$sdc > $(HANDOFF_WORK)/constraints/$$(basename $$sdc); done
	cp $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).gds $(HANDOFF_DIR)/
	HANDOFF_STEP=parasitics PYTHON=$(PYTHON) $(OPENROAD) -threads 4 -no_splash -exit flow/handoff.tcl \
	    > $(HANDOFF_WORK)/parasitics.log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/parasitics.log; exit 1; }
	HANDOFF_STEP=abstract $(call HANDOFF_STEP_RUN,abstract)
	for mode in $(HANDOFF_MODES); do HANDOFF_STEP=constraints HANDOFF_MODE=$$mode $(call HANDOFF_STEP_RUN,constraints.$$mode); done
	for corner in $(HANDOFF_CORNERS); do HANDOFF_STEP=model HANDOFF_CORNER=$$corner $(call HANDOFF_STEP_RUN,model.$$corner); done
	@$(STAMP) $@ $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# Checks of the views as they stand in HANDOFF_DIR, each read as the chip reads it. The timing checks run in
# OpenSTA, a reader other than the tool that wrote the views, with at most two sessions at once.
VIEW_CHECKS_DIR ?= $(BUILD_DIR)/checks/views
SIGNOFF_TIMING_DIR ?= $(BUILD_DIR)/signoff/$(TOP)/timing
VIEW_STA ?= sta
VIEW_JOBS := 2
CHECK_STA = $(VIEW_STA) -threads 4 -no_splash -exit
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
SIGNOFF_CORNER_typical := typ_1p20V_25C
VIEW_SDC_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),check-views-sdc-$(mode)-$(corner)))
VIEW_MODEL_CHECKS := $(addprefix check-views-model-,$(HANDOFF_CORNERS))
VIEW_CHECKS := check-views-gds check-views-lef check-views-portable $(VIEW_MODEL_CHECKS) $(VIEW_SDC_CHECKS)
.PHONY: check-views $(VIEW_CHECKS)

# every check to its end, then the timing tables
check-views:
	@mkdir -p $(VIEW_CHECKS_DIR) && rm -f $(VIEW_CHECKS_DIR)/*.row $(VIEW_CHECKS_DIR)/model.*.txt
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j $(VIEW_JOBS) -O $(VIEW_CHECKS); status=$$?; \
	    cat $(VIEW_CHECKS_DIR)/model.*.txt; \
	    $(PYTHON) scripts/check_sdc.py --table $(VIEW_CHECKS_DIR)/*.row; \
	    if [ $$status = 0 ]; then echo "check-views: every check passed"; else echo "check-views: a check failed"; exit 1; fi

check-views-gds:
	$(PYTHON) scripts/check_gds.py $(HANDOFF_DIR)/$(TOP).gds --def $(FINAL_DIR)/$(TOP).def \
	    --netlist $(HANDOFF_DIR)/$(TOP).v --same-as $(FINAL_DIR)/$(TOP).gds

check-views-lef:
	$(PYTHON) scripts/check_lef.py $(HANDOFF_DIR)/$(TOP).lef --def $(FINAL_DIR)/$(TOP).def \
	    --pins flow/pin_order.tsv --netlist $(HANDOFF_DIR)/$(TOP).v

check-views-portable:
	$(PYTHON) scripts/check_portable.py $(HANDOFF_DIR) $(HANDOFF_VIEWS) --keep inputs.sha views.sha

# the models against the flat block under the same port constraints
$(VIEW_CHECKS_DIR)/wrapper/wrapper.v: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_func.sdc scripts/check_model.py
	$(PYTHON) scripts/check_model.py prepare $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_func.sdc $(dir $@)

$(VIEW_MODEL_CHECKS): check-views-model-%: $(VIEW_CHECKS_DIR)/wrapper/wrapper.v
	@mkdir -p $(VIEW_CHECKS_DIR)
	VIEW_SIDE=flat VIEW_CORNER=$* VIEW_NETLIST=$(HANDOFF_DIR)/$(TOP).v VIEW_SDC=$(dir $<)flat.sdc \
	    VIEW_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef VIEW_TABLE=$(VIEW_CHECKS_DIR)/model.$*.flat.tsv \
	    $(CHECK_STA) scripts/check_model.tcl > $(VIEW_CHECKS_DIR)/model.$*.flat.log 2>&1 \
	    || { tail -n 20 $(VIEW_CHECKS_DIR)/model.$*.flat.log; exit 1; }
	VIEW_SIDE=model VIEW_CORNER=$* VIEW_NETLIST=$< VIEW_SDC=$(dir $<)wrapper.sdc \
	    VIEW_MODEL=$(or $(VIEW_MODEL_LIB),$(HANDOFF_DIR)/$(TOP)_$*.lib) \
	    VIEW_TABLE=$(VIEW_CHECKS_DIR)/model.$*.model.tsv \
	    $(CHECK_STA) scripts/check_model.tcl > $(VIEW_CHECKS_DIR)/model.$*.model.log 2>&1 \
	    || { tail -n 20 $(VIEW_CHECKS_DIR)/model.$*.model.log; exit 1; }
	$(PYTHON) scripts/check_model.py compare $(VIEW_CHECKS_DIR)/model.$*.flat.tsv $(VIEW_CHECKS_DIR)/model.$*.model.tsv \
	    --label $* --table $(VIEW_CHECKS_DIR)/model.$*.txt

# each mode's SDC on the netlist and each corner's SPEF, against sign-off's slack
view_mode = $(firstword $(subst -, ,$*))
view_corner = $(lastword $(subst -, ,$*))

$(VIEW_SDC_CHECKS): check-views-sdc-%:
	@mkdir -p $(VIEW_CHECKS_DIR)
	VIEW_CORNER=$(view_corner) VIEW_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	    VIEW_SDC=$(or $(VIEW_MODE_SDC),$(HANDOFF_DIR)/$(TOP)_$(view_mode).sdc) \
	    VIEW_SPEF=$(HANDOFF_DIR)/$(TOP)_$(view_corner).spef \
	    $(CHECK_STA) scripts/check_sdc.tcl > $(VIEW_CHECKS_DIR)/sdc.$*.log 2>&1; status=$$?; \
	    $(PYTHON) scripts/check_sdc.py $(VIEW_CHECKS_DIR)/sdc.$*.log --label $(view_mode)/$(view_corner) \
	        --signoff $(SIGNOFF_TIMING_DIR)/$(view_mode)/$(SIGNOFF_CORNER_$(view_corner))/sta.tsv \
	        --row $(VIEW_CHECKS_DIR)/$*.row && test $$status = 0

# Cases of the view checks. Each holds when its check exits with the expected status, prints every line of the
# case's .expect file and no verdict line that the file lacks. The generated inputs are written to
# VIEW_CASES_OUT, and the checks of those run there. The build cases take the views in HANDOFF_DIR.
VIEW_CASES_OUT ?= $(BUILD_DIR)/cases/views
VIEW_CASES_FAIL := view_gds_outline view_gds_topmetal2 view_gds_undefined view_gds_kit_cell view_gds_copy \
    view_lef_moved view_lef_missing view_lef_tap view_lef_topmetal2 view_lef_truncated view_lef_port \
    view_portable_path view_portable_extra view_sdc_name view_sdc_slack view_model_gain view_model_arc
VIEW_CASES_PASS := view_gds_pass view_lef_pass view_sdc_pass view_model_pass
VIEW_CASES_BUILD := view_model_shifted view_sdc_extra
VIEW_CASES := $(VIEW_CASES_FAIL) $(VIEW_CASES_PASS)
VIEW_GEN = $(PYTHON) $(CURDIR)/tests/cases/gen_views.py
VIEW_IN_CASES = mkdir -p $(VIEW_CASES_OUT) && cd $(VIEW_CASES_OUT) && $(VIEW_GEN) outline view_outline.def &&
VIEW_CHECK_LEF = $(PYTHON) $(CURDIR)/scripts/check_lef.py --def view_outline.def --pins $(CURDIR)/flow/pin_order.tsv \
    --settings $(CURDIR)/flow/settings.tcl
.PHONY: check-cases-views check-cases-views-build $(addprefix case-,$(VIEW_CASES) $(VIEW_CASES_BUILD))

check-cases-views: $(addprefix case-,$(VIEW_CASES))
	@echo "check-cases-views: $(words $(VIEW_CASES_FAIL)) cases failed and $(words $(VIEW_CASES_PASS)) passed, as expected"

check-cases-views-build: $(addprefix case-,$(VIEW_CASES_BUILD))
	@echo "check-cases-views-build: $(words $(VIEW_CASES_BUILD)) cases on the views failed, as expected"

# command of each case
case-view_gds_pass case-view_gds_outline case-view_gds_topmetal2 case-view_gds_undefined case-view_gds_kit_cell: \
    VIEW_CASE_RUN = $(VIEW_IN_CASES) $(VIEW_GEN) $(*:view_%=%) $*.gds \
    && $(PYTHON) $(CURDIR)/scripts/check_gds.py $*.gds --def view_outline.def
case-view_gds_copy: VIEW_CASE_RUN = $(VIEW_IN_CASES) $(VIEW_GEN) gds_pass view_gds_pass.gds \
    && $(VIEW_GEN) gds_outline view_gds_outline.gds \
    && $(PYTHON) $(CURDIR)/scripts/check_gds.py view_gds_pass.gds --def view_outline.def --same-as view_gds_outline.gds
case-view_lef_pass case-view_lef_moved case-view_lef_missing case-view_lef_tap case-view_lef_topmetal2 \
    case-view_lef_truncated: VIEW_CASE_RUN = $(VIEW_IN_CASES) $(VIEW_GEN) $(*:view_%=%) $*.lef && $(VIEW_CHECK_LEF) $*.lef
case-view_lef_port: VIEW_CASE_RUN = $(VIEW_IN_CASES) $(VIEW_GEN) lef_pass view_lef_pass.lef \
    && $(VIEW_GEN) netlist view_netlist.v && $(VIEW_CHECK_LEF) view_lef_pass.lef --netlist view_netlist.v
case-view_portable_path case-view_portable_extra: \
    VIEW_CASE_RUN = $(PYTHON) scripts/check_portable.py tests/cases/$* tabouret_bcr_func.sdc
case-view_sdc_pass case-view_sdc_name: VIEW_CASE_RUN = mkdir -p $(VIEW_CASES_OUT) && VIEW_CORNER=slow \
    VIEW_NETLIST=tests/cases/view_sdc/tabouret_bcr.v VIEW_SDC=tests/cases/view_sdc/$(*:view_sdc_%=%).sdc \
    VIEW_SPEF=tests/cases/view_sdc/tabouret_bcr.spef $(CHECK_STA) scripts/check_sdc.tcl > $(VIEW_CASES_OUT)/$*.sta.log 2>&1; \
    $(PYTHON) scripts/check_sdc.py $(VIEW_CASES_OUT)/$*.sta.log --label $*
case-view_sdc_slack: VIEW_CASE_RUN = $(PYTHON) scripts/check_sdc.py tests/cases/view_sdc_slack/sdc.log --label func/slow \
    --signoff tests/cases/view_sdc_slack/sta.tsv
case-view_model_pass case-view_model_gain case-view_model_arc: VIEW_CASE_RUN = $(PYTHON) scripts/check_model.py compare \
    tests/cases/view_model/flat.tsv tests/cases/view_model/$(*:view_model_%=%).tsv --label slow
case-view_model_shifted: VIEW_CASE_RUN = mkdir -p $(VIEW_CASES_OUT) \
    && $(VIEW_GEN) lib_shifted $(VIEW_CASES_OUT)/$*.lib $(HANDOFF_DIR)/$(TOP)_slow.lib \
    && $(MAKE) --no-print-directory check-views-model-slow VIEW_MODEL_LIB=$(VIEW_CASES_OUT)/$*.lib \
        VIEW_CHECKS_DIR=$(VIEW_CASES_OUT)/$*
case-view_sdc_extra: VIEW_CASE_RUN = $(VIEW_GEN) sdc_extra $(VIEW_CASES_OUT)/$*/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_func.sdc \
    && $(MAKE) --no-print-directory check-views-sdc-func-slow VIEW_MODE_SDC=$(VIEW_CASES_OUT)/$*/$(TOP)_func.sdc \
        VIEW_CHECKS_DIR=$(VIEW_CASES_OUT)/$*

$(addprefix case-,$(VIEW_CASES_FAIL)): VIEW_CASE_STATUS = 1
$(addprefix case-,$(VIEW_CASES_PASS)): VIEW_CASE_STATUS = 0
# make itself exits with 2 when a recipe fails
$(addprefix case-,$(VIEW_CASES_BUILD)): VIEW_CASE_STATUS = 2

# A Python traceback exits with 1 too, so a run that prints one fails the case whatever its exit code. The lines
# of a build case are extended regular expressions, since its figures move with the layout.
$(addprefix case-,$(VIEW_CASES)): VIEW_CASE_MATCH = F
$(addprefix case-,$(VIEW_CASES_BUILD)): VIEW_CASE_MATCH = E
$(addprefix case-,$(VIEW_CASES) $(VIEW_CASES_BUILD)): case-%: tests/cases/%.expect
	@mkdir -p $(VIEW_CASES_OUT)
	@log=$(abspath $(VIEW_CASES_OUT))/$*.log; status=0; \
	( $(VIEW_CASE_RUN) ) > $$log 2>&1 || status=$$?; \
	reason=""; missing=""; \
	while IFS= read -r line; do grep -qx$(VIEW_CASE_MATCH) -e "$$line" $$log || missing="$$missing$$line; "; done < $<; \
	if grep -q '^Traceback' $$log; then reason="crashed"; \
	elif [ $$status -ne $(VIEW_CASE_STATUS) ]; then reason="exited with $$status where $(VIEW_CASE_STATUS) is expected"; \
	elif [ -n "$$missing" ]; then reason="lacks the lines: $$missing"; \
	elif grep -E '^(FAIL |check_[a-z0-9]+: )' $$log | grep -vx$(VIEW_CASE_MATCH) -f $< > $$log.extra; then \
	    reason="has unexpected lines: $$(cat $$log.extra)"; fi; \
	rm -f $$log.extra; \
	if [ -n "$$reason" ]; then \
	    echo "case $*: $(VIEW_CASE_RUN)"; sed 's/^/    /' $$log; echo "case $*: FAILED, the run $$reason"; exit 1; fi; \
	verdict=$$(grep -m 1 -E '^(FAIL |check_[a-z0-9]+: )' $$log); \
	echo "case $*: $(if $(filter 0,$(VIEW_CASE_STATUS)),passes,fails) as expected$${verdict:+ ($$verdict)}"
