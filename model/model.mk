# Protocol models

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_LIBS ?= -lpthread

.PHONY: model model-check model-fault

model: model-check model-fault

model-check: $(MODEL_BUILD)/messages.pass $(MODEL_BUILD)/link_pipeline.pass

model-fault: $(MODEL_BUILD)/messages_any_tag.caught \
             $(MODEL_BUILD)/link_pipeline_no_forward.caught \
             $(MODEL_BUILD)/link_pipeline_report_late.caught

# The message model stops its inputs to look for a stuck state, so a
# state with no move at all is the deadlock there. The pipeline model
# always has an idle cycle, so it keeps the default stuttering check.
$(MODEL_BUILD)/messages.c: MODEL_RUMUR_FLAGS := --deadlock-detection stuck
$(MODEL_BUILD)/messages_%.c: MODEL_RUMUR_FLAGS := --deadlock-detection stuck

# Broken variants, one constant changed
$(MODEL_BUILD)/messages_any_tag.m: $(MODEL_DIR)/messages.m
	@mkdir -p $(@D)
	sed 's/^  FAULT_ANY_TAG: false;/  FAULT_ANY_TAG: true;/' $< > $@
	grep -q '^  FAULT_ANY_TAG: true;' $@

$(MODEL_BUILD)/link_pipeline_no_forward.m: $(MODEL_DIR)/link_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  FORWARD: true;/  FORWARD: false;/' $< > $@
	grep -q '^  FORWARD: false;' $@

$(MODEL_BUILD)/link_pipeline_report_late.m: $(MODEL_DIR)/link_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  REPORT_FIRST: true;/  REPORT_FIRST: false;/' $< > $@
	grep -q '^  REPORT_FIRST: false;' $@

# Generate and compile the verifiers
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LIBS)

# Run a model; any error fails
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@start=$$(date +%s); \
	if ! ./$< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  grep -A3 'error trace for the error' $(MODEL_BUILD)/$*.log || true; \
	  echo "model: $* FAILED, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "model: $* gave no verdict"; exit 1; }; \
	echo "model: $* passed, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$*.log), $$(( $$(date +%s) - start )) s"
	@touch $@

# Run a broken variant; it must fail with its own error
MODEL_EXPECT_messages_any_tag := report supplies a head that was never linked
MODEL_EXPECT_link_pipeline_no_forward := free chain head read from an entry not written for it
MODEL_EXPECT_link_pipeline_report_late := a known head implies a linkable tail

$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.verifier
	@echo "model: checking broken variant $*"
	@if ./$< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  echo "model: broken variant $* passed, the checker missed it"; exit 1; \
	fi
	@grep -q '$(MODEL_EXPECT_$*)' $(MODEL_BUILD)/$*.log || \
	  { echo "model: broken variant $* failed for another reason, see $(MODEL_BUILD)/$*.log"; exit 1; }
	@echo "model: broken variant $* caught ($(MODEL_EXPECT_$*)), $$(grep -c '^Rule .* fired\.$$' $(MODEL_BUILD)/$*.log) steps"
	@touch $@

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/%.m
