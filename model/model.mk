# PROTOCOL MODELS
# Each model is translated by rumur, compiled and run; any error trace fails the target.

MODEL_DIR := build/model
MODELS := messages pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.ok)

$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection stuck $< --output $@

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.ok: $(MODEL_DIR)/%
	timeout 300 ./$< --threads 4 > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep "states," $(MODEL_DIR)/$*.log
	touch $@

# RATE MODEL
# Ideal engines on the workload's in-order phase, over the testbench's window, after the
# model's own rate tests.
.PHONY: rate-model
rate-model:
	@mkdir -p $(MODEL_DIR)
	python3 model/test_model.py RateModelTest
	python3 model/rate_model.py --sweep > $(MODEL_DIR)/rate.log
	cat $(MODEL_DIR)/rate.log
