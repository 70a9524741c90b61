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
