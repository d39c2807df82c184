# Reference and Murphi models

MODEL_BUILD := build/model
MURPHI_SOURCE := model/murphi
MURPHI_RUNS := l2_messages l2_pipeline l2_pipeline_double l2_pipeline_late

.PHONY: model model-python model-tools model-cases

model: model-tools model-python $(MURPHI_RUNS:%=$(MODEL_BUILD)/%.pass)

# install the Murphi compiler where it is missing
model-tools:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model-python:
	$(PYTHON) model/test_l2_model.py

# copy the models as written
$(MODEL_BUILD)/l2_messages.m $(MODEL_BUILD)/l2_pipeline.m: $(MODEL_BUILD)/%.m: $(MURPHI_SOURCE)/%.m
	@mkdir -p $(@D)
	cp $< $@

# Two upsets need a smaller state space to finish in minutes, so this run
# drops one line and one request.
PIPELINE_DOUBLE := -e 's/^  UPSETS: 1;/  UPSETS: 2;/' -e 's/^  LINES: 3;/  LINES: 2;/' \
  -e 's/^  REQUESTS: 3;/  REQUESTS: 2;/'

$(MODEL_BUILD)/l2_pipeline_double.m: $(MURPHI_SOURCE)/l2_pipeline.m
	@mkdir -p $(@D)
	sed $(PIPELINE_DOUBLE) $< > $@

# later revision: repairs go ahead of lookups
$(MODEL_BUILD)/l2_pipeline_late.m: $(MURPHI_SOURCE)/l2_pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  REPAIR_FIRST_AT: 0;/  REPAIR_FIRST_AT: 1;/' -e 's/^  LINES: 3;/  LINES: 2;/' $< > $@

# generate, compile and run each verifier
# Deadlock detection is off because a finished message model has no rule left to
# fire. Each model's liveness property catches a request that can never be answered.
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads 2 --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%
	@echo "model: checking $*"
	$< > $(MODEL_BUILD)/$*.log 2>&1 || true
	@tail -n 4 $(MODEL_BUILD)/$*.log
	@grep -q "No error found" $(MODEL_BUILD)/$*.log
	@touch $@

# Check a patched pipeline model, which must end in the given assertion.
# $(1) patch under tests/cases, $(2) size, $(3) assertion message
define model_case
	@mkdir -p $(MODEL_BUILD)/cases
	@echo "model: checking that $(1) fails"
	patch -s -o - $(MURPHI_SOURCE)/l2_pipeline.m < tests/cases/$(1).patch | sed -e '' $(2) > $(MODEL_BUILD)/cases/$(1).m
	rumur --threads 2 --deadlock-detection off --output $(MODEL_BUILD)/cases/$(1).c $(MODEL_BUILD)/cases/$(1).m
	$(CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/cases/$(1) $(MODEL_BUILD)/cases/$(1).c -lpthread
	timeout 600 $(MODEL_BUILD)/cases/$(1) > $(MODEL_BUILD)/cases/$(1).log 2>&1 || true
	@grep -q 'Assertion failed: .*$(3)$$' $(MODEL_BUILD)/cases/$(1).log \
	  || { echo "model: $(1) gave no counterexample"; exit 1; }
	@grep 'Assertion failed' $(MODEL_BUILD)/cases/$(1).log
	@echo "model: $(1) fails, as it must"
endef

model-cases: model-tools
	$(call model_case,murphi_load_bad_beat,,load answered from a bad beat)
	$(call model_case,murphi_old_load_rule,$(PIPELINE_DOUBLE),load refused although its beat is good)
