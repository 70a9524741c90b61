MODEL_TIME_LIMIT ?= 600
MODEL_THREADS ?= 4
MODEL_BUILD ?= build/model

model_names := gpf_messages gpf_lane_pipeline
model_checkers := $(addprefix $(MODEL_BUILD)/,$(model_names))

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(model_checkers): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# every checker runs even after one fails, so that one call reports both
.PHONY: model
model: $(model_checkers)
	@status=0; \
	for name in $(model_names); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  explored=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $$log | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, time limit of $(MODEL_TIME_LIMIT) s reached"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL after $$seconds s ($$explored)"; \
	    grep -A2 'error trace for the error' $$log | tail -n 1; \
	    grep 'not hit' $$log; \
	    status=1; \
	  else \
	    echo "model $$name: pass in $$seconds s ($$explored)"; \
	  fi; \
	done; \
	exit $$status

# Each wrong reading of the lane rules in tests/cases is patched into a copy of
# the pipeline model, which must then fail with the error named on the patch's
# first line. One thread keeps the search order, and with it the error found
# first, the same from run to run.
model_readings := $(sort $(wildcard tests/cases/model_*.patch))

.PHONY: model-bad
model-bad:
	@status=0; \
	if [ -z "$(model_readings)" ]; then echo "model-bad: FAIL, no readings in tests/cases"; exit 1; fi; \
	for reading in $(model_readings); do \
	  name=$$(basename $$reading .patch); \
	  dir=$(MODEL_BUILD)/bad/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  expect=$$(sed -n '1s/^expect: //p' $$reading); \
	  if [ -z "$$expect" ] || ! patch -s -o - -r - \
	       model/murphi/gpf_lane_pipeline.m $$reading > $$dir/model.m 2> $$dir/patch.log; then \
	    echo "model-bad $$name: FAIL, no expected error or the patch does not apply"; status=1; continue; \
	  fi; \
	  if ! rumur --threads 1 --output $$dir/model.c $$dir/model.m > $$dir/build.log 2>&1 \
	     || ! cc -O2 -mcx16 -o $$dir/model $$dir/model.c -lpthread >> $$dir/build.log 2>&1; then \
	    echo "model-bad $$name: FAIL, does not build"; status=1; continue; \
	  fi; \
	  timeout $(MODEL_TIME_LIMIT) $$dir/model > $$dir/model.log 2>&1; \
	  code=$$?; \
	  found=$$(grep -A2 'error trace for the error' $$dir/model.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 124 ]; then \
	    echo "model-bad $$name: FAIL, time limit of $(MODEL_TIME_LIMIT) s reached"; status=1; \
	  elif [ $$code -eq 0 ]; then \
	    echo "model-bad $$name: FAIL, the model passes on this reading"; status=1; \
	  elif ! printf '%s\n' "$$found" | grep -qF -- "$$expect"; then \
	    echo "model-bad $$name: FAIL, expected '$$expect', found '$$found'"; status=1; \
	  else \
	    echo "model-bad $$name: fails as expected ($$found)"; \
	  fi; \
	done; \
	exit $$status
