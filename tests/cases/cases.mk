BUILD_DIR ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RAM_MASTERS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

CASES_DIR := tests/cases
CASES_OUT = $(BUILD_DIR)/cases
CASES_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) RAM_MASTERS="$(RAM_MASTERS)" PDK_ROOT=$(PDK_ROOT)
SCAN_CASES := scan_pass scan_unbalanced scan_lockup scan_plain scan_spare scan_spare_chained scan_spare_other
SPARES_CASES := spares_pass spares_far spares_mix spares_tie spares_mark spares_name spares_spread spares_area
MASK_CASES_FAIL := mask_layers_base mask_layers_cell mask_layers_empty mask_layers_missing
MASK_CASES_PASS := mask_layers_metal mask_layers_same
MASK_CASES_GENERATED := mask_layers_metal mask_layers_same mask_layers_base mask_layers_cell mask_layers_empty
CASES_FAIL := hold_over scan_unbalanced scan_lockup scan_plain scan_spare_chained scan_spare_other topmetal2_over \
    route_miss route_log_missing pins_moved spares_far spares_mix spares_tie spares_mark spares_name spares_spread \
    spares_area spares_region spares_marks_missing $(MASK_CASES_FAIL)
CASES_PASS := scan_pass scan_spare topmetal2_pass route_listed pins_same spares_pass $(MASK_CASES_PASS)
SPARES_USED_CASES := spares_used spares_used_untied
CHAINS_CASES := chains_pass chains_other chains_swapped
CASES_FAIL += spares_used_untied spares_used_plan scan_used_other scan_used_off chains_other chains_swapped
CASES_PASS += spares_used scan_used chains_pass
CASES := $(CASES_FAIL) $(CASES_PASS)
# the cases of release 1.3's metal-only change, which stay out of CI with the change
ECO3_CASES := $(MASK_CASES_FAIL) $(MASK_CASES_PASS) $(SPARES_USED_CASES) spares_used_plan scan_used scan_used_other \
    scan_used_off $(CHAINS_CASES)
.PHONY: check-cases-scripts check-cases-eco3 check-cases-mask-layers $(addprefix case-,$(CASES))

check-cases-scripts: $(addprefix case-,$(filter-out $(ECO3_CASES),$(CASES)))
	@echo "check-cases-scripts: $(words $(filter-out $(ECO3_CASES),$(CASES_FAIL))) cases failed and" \
	    "$(words $(filter-out $(ECO3_CASES),$(CASES_PASS))) passed, as expected"

check-cases-eco3: $(addprefix case-,$(ECO3_CASES))
	@echo "check-cases-eco3: $(words $(filter $(ECO3_CASES),$(CASES_FAIL))) cases failed and" \
	    "$(words $(filter $(ECO3_CASES),$(CASES_PASS))) passed, as expected"

check-cases-mask-layers: $(addprefix case-,$(MASK_CASES_FAIL) $(MASK_CASES_PASS))
	@echo "check-cases-mask-layers: $(words $(MASK_CASES_FAIL)) cases failed and $(words $(MASK_CASES_PASS)) passed," \
	    "as expected"

# generated inputs
$(CASES_OUT)/scan_%.def: $(CASES_DIR)/gen_scan.py
	@mkdir -p $(@D)
	$(PYTHON) $< $* $@

$(CASES_OUT)/topmetal2_%.gds: $(CASES_DIR)/gen_topmetal2.py
	@mkdir -p $(@D)
	$(PYTHON) $< $* $@

$(CASES_OUT)/spares_%.def $(CASES_OUT)/spares_%.marks: $(CASES_DIR)/gen_spares.py
	@mkdir -p $(@D)
	$(PYTHON) $< $* $(CASES_OUT)/spares_$*.def $(CASES_OUT)/spares_$*.marks

$(CASES_OUT)/chains_%.before.def $(CASES_OUT)/chains_%.after.def: $(CASES_DIR)/gen_chains.py
	@mkdir -p $(@D)
	$(PYTHON) $< $* $(CASES_OUT)/chains_$*.before.def $(CASES_OUT)/chains_$*.after.def

$(CASES_OUT)/mask_layers_%.before.gds $(CASES_OUT)/mask_layers_%.after.gds: $(CASES_DIR)/gen_mask_layers.py
	@mkdir -p $(@D)
	$(PYTHON) $< $* $(CASES_OUT)/mask_layers_$*.before.gds $(CASES_OUT)/mask_layers_$*.after.gds

# command of each case
case-hold_over: CASE_RUN = $(PYTHON) scripts/check_hold.py $(CASES_DIR)/hold_over/tabouret_bcr.def
$(addprefix case-,$(SCAN_CASES)): case-scan_%: $(CASES_OUT)/scan_%.def
$(addprefix case-,$(SCAN_CASES)): CASE_RUN = $(PYTHON) scripts/check_scan.py $(CASES_OUT)/$*.def
$(addprefix case-,$(SPARES_CASES)): case-spares_%: $(CASES_OUT)/spares_%.def $(CASES_OUT)/spares_%.marks
$(addprefix case-,$(SPARES_CASES)): CASE_RUN = $(PYTHON) scripts/check_spares.py $(CASES_OUT)/$*.def \
    --marks $(CASES_OUT)/$*.marks --regions lane0_addr,merge,output --map $(CASES_OUT)/$*.map.tsv
case-spares_region case-spares_marks_missing: $(CASES_OUT)/spares_pass.def $(CASES_OUT)/spares_pass.marks
case-spares_region: CASE_RUN = $(PYTHON) scripts/check_spares.py $(CASES_OUT)/spares_pass.def \
    --marks $(CASES_OUT)/spares_pass.marks --regions lane0_addr,merge,output,tap
case-spares_marks_missing: CASE_RUN = $(PYTHON) scripts/check_spares.py $(CASES_OUT)/spares_pass.def \
    --marks $(CASES_DIR)/spares_marks_missing.marks --regions lane0_addr,merge,output
case-topmetal2_over case-topmetal2_pass: case-topmetal2_%: $(CASES_OUT)/topmetal2_%.gds
case-topmetal2_over case-topmetal2_pass: CASE_RUN = $(PYTHON) scripts/check_topmetal2.py $(CASES_OUT)/$*.gds \
    --top tabouret_bcr --allow-shapes
case-pins_moved case-pins_same: CASE_RUN = $(PYTHON) eco/same_pins.py $(CASES_DIR)/pins_release.lef \
    $(CASES_DIR)/$(if $(filter case-pins_same,$@),pins_release,pins_moved).lef
case-route_miss case-route_listed: CASE_RUN = $(PYTHON) scripts/check_route.py $(CASES_DIR)/route_miss \
    --pending $(CASES_DIR)/$*.pending
case-route_log_missing: CASE_RUN = $(PYTHON) scripts/check_route.py $(CASES_DIR)/route_miss --log layout.log
$(addprefix case-,$(MASK_CASES_GENERATED)): case-mask_layers_%: $(CASES_OUT)/mask_layers_%.before.gds \
    $(CASES_OUT)/mask_layers_%.after.gds
$(addprefix case-,$(MASK_CASES_GENERATED)): CASE_RUN = $(PYTHON) eco/mask_layers.py $(CASES_OUT)/$*.before.gds \
    $(CASES_OUT)/$*.after.gds --table $(CASES_OUT)/$*.tsv
case-mask_layers_missing: $(CASES_OUT)/mask_layers_same.before.gds
case-mask_layers_missing: CASE_RUN = $(PYTHON) eco/mask_layers.py $(CASES_OUT)/mask_layers_same.before.gds \
    $(CASES_DIR)/mask_layers_missing.gds

# A metal-only change's plan: its used spares may leave their ties, its used spare flop must be on a chain, and the
# scan definition may gain that flop alone.
$(addprefix case-,$(SPARES_USED_CASES)): case-spares_%: $(CASES_OUT)/spares_%.def $(CASES_OUT)/spares_%.marks
$(addprefix case-,$(SPARES_USED_CASES)): CASE_RUN = $(PYTHON) scripts/check_spares.py $(CASES_OUT)/$*.def \
    --marks $(CASES_OUT)/$*.marks --regions lane0_addr,merge,output --used $(CASES_DIR)/spares_used.plan \
    --map $(CASES_OUT)/$*.map.tsv
case-spares_used_plan: $(CASES_OUT)/spares_pass.def $(CASES_OUT)/spares_pass.marks
case-spares_used_plan: CASE_RUN = $(PYTHON) scripts/check_spares.py $(CASES_OUT)/spares_pass.def \
    --marks $(CASES_OUT)/spares_pass.marks --regions lane0_addr,merge,output --used $(CASES_DIR)/spares_used.plan
case-scan_used: $(CASES_OUT)/scan_spare_chained.def
case-scan_used: CASE_RUN = $(PYTHON) scripts/check_scan.py $(CASES_OUT)/scan_spare_chained.def \
    --used $(CASES_DIR)/scan_used.plan
case-scan_used_other: $(CASES_OUT)/scan_used_other.def
case-scan_used_other: CASE_RUN = $(PYTHON) scripts/check_scan.py $(CASES_OUT)/scan_used_other.def \
    --used $(CASES_DIR)/scan_used.plan
case-scan_used_off: $(CASES_OUT)/scan_spare.def
case-scan_used_off: CASE_RUN = $(PYTHON) scripts/check_scan.py $(CASES_OUT)/scan_spare.def \
    --used $(CASES_DIR)/scan_used.plan
$(addprefix case-,$(CHAINS_CASES)): case-chains_%: $(CASES_OUT)/chains_%.before.def $(CASES_OUT)/chains_%.after.def
$(addprefix case-,$(CHAINS_CASES)): CASE_RUN = $(PYTHON) eco/scan_inserted.py $(CASES_OUT)/$*.before.def \
    $(CASES_OUT)/$*.after.def --used $(CASES_DIR)/scan_used.plan

$(addprefix case-,$(CASES_FAIL)): CASE_STATUS = 1
$(addprefix case-,$(CASES_PASS)): CASE_STATUS = 0

# A case holds when the script exits with CASE_STATUS, prints every line of the case's .expect file, and prints no
# verdict line (FAIL or check_<name>:) that the file lacks. A script that crashes also exits with 1, so a traceback
# fails the case whatever the exit code.
$(addprefix case-,$(CASES)): case-%: $(CASES_DIR)/%.expect
	@mkdir -p $(CASES_OUT)
	@log=$(CASES_OUT)/$*.log; status=0; \
	$(CASES_ENV) $(CASE_RUN) > $$log 2>&1 || status=$$?; \
	reason=""; \
	if grep -q '^Traceback' $$log; then reason="crashed"; \
	elif [ $$status -ne $(CASE_STATUS) ]; then reason="exited with $$status where $(CASE_STATUS) is expected"; \
	elif grep -vxF -f $$log $< > $$log.missing; then reason="lacks the lines: $$(cat $$log.missing)"; \
	elif grep -E '^(FAIL |check_[a-z0-9]+: )' $$log | grep -vxF -f $< > $$log.extra; then \
	    reason="has unexpected lines: $$(cat $$log.extra)"; fi; \
	rm -f $$log.missing $$log.extra; \
	if [ -n "$$reason" ]; then \
	    echo "case $*: $(CASE_RUN)"; sed 's/^/    /' $$log; echo "case $*: FAILED, the run $$reason"; exit 1; fi; \
	verdict=$$(grep -m 1 -E '^(FAIL |check_[a-z0-9]+: )' $$log); \
	echo "case $*: $(if $(filter 1,$(CASE_STATUS)),fails,passes) as expected$${verdict:+ ($$verdict)}"
