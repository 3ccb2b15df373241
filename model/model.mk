# Reference model self-test and the two protocol models

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS ?= 3
MODEL_TIME_LIMIT ?= 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_MURPHI := list_protocol replica_pipeline

.PHONY: model model-check model-report $(addprefix model-,$(MODEL_MURPHI))

model: model-check $(addprefix model-,$(MODEL_MURPHI))

model-check:
	python3 -m unittest discover -s $(MODEL_DIR) -p 'test_*.py'

model-report: | $(MODEL_BUILD)
	python3 $(MODEL_DIR)/mts_model.py | tee $(MODEL_BUILD)/mts_model.txt

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	$(CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# The verifier exits non-zero on an error; running past the limit fails too.
$(addprefix model-,$(MODEL_MURPHI)): model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1; status=$$?; \
	  grep -A8 '^Status' $<.log; \
	  [ $$status -eq 0 ] || { echo "$* failed with status $$status, see $<.log"; exit 1; }
