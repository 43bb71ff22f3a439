# murphi models of the lane, run by hand and never in CI

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=gnu11 -O2 -mcx16
MODEL_BUILD ?= build/murphi

MODEL_PASS := tenure pipeline
MODEL_FAIL := pipeline_no_older_bypass pipeline_vector_at_l2

MODEL_EXPECT_pipeline_no_older_bypass := read and write of one address in one cycle
MODEL_EXPECT_pipeline_vector_at_l2 := address on an open tag counted wrongly

MODEL_TARGETS := $(addprefix model-pass-,$(MODEL_PASS)) $(addprefix model-fail-,$(MODEL_FAIL))

.PHONY: model $(MODEL_TARGETS)

model: $(MODEL_TARGETS)
	@echo "model: PASS"

$(addprefix model-pass-,$(MODEL_PASS)): model-pass-%: $(MODEL_BUILD)/%
	@echo "model $*"
	@$< > $<.log 2>&1 || { sed -n '/error trace/,/End of the error trace/p' $<.log; echo "model $*: FAIL ($<.log)"; exit 1; }
	@grep 'states,' $<.log

# a variant without a part of the design must fail, with its own trace
$(addprefix model-fail-,$(MODEL_FAIL)): model-fail-%: $(MODEL_BUILD)/%
	@echo "model $* (must fail)"
	@if $< > $<.log 2>&1; then echo "model $*: passed, but the variant must fail"; exit 1; fi
	@grep -F '$(MODEL_EXPECT_$*)' $<.log
	@grep '^Rule' $<.log

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.m: model/%.m | $(MODEL_BUILD)
	cp $< $@

# variants: the committed model keeps the design, make derives each variant
$(MODEL_BUILD)/pipeline_no_older_bypass.m: model/pipeline.m | $(MODEL_BUILD)
	sed 's/^  OLDER_BYPASS: true;/  OLDER_BYPASS: false;/' $< > $@
	grep -q '^  OLDER_BYPASS: false;' $@

$(MODEL_BUILD)/pipeline_vector_at_l2.m: model/pipeline.m | $(MODEL_BUILD)
	sed 's/^  VECTOR_AT_L2: false;/  VECTOR_AT_L2: true;/' $< > $@
	grep -q '^  VECTOR_AT_L2: true;' $@

# one thread for the variants, so that the trace found is a shortest one
$(MODEL_BUILD)/pipeline_%.c: RUMUR_FLAGS = --threads 1

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	$(RUMUR) --quiet --colour off $(RUMUR_FLAGS) --output $@ $<

$(addprefix $(MODEL_BUILD)/,$(MODEL_PASS) $(MODEL_FAIL)): %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
