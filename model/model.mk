MODEL_DIR := $(BUILD)/model
MODEL_RUNS := protocol_correct protocol_numbers protocol_faulty pipeline
MODEL_THREADS ?= 8
MODEL_LIMIT ?= 300
RUMUR ?= rumur

# one run of the message model for each host mode, to keep each under the limit
$(MODEL_DIR)/protocol_%.m: model/protocol.m
	@mkdir -p $(MODEL_DIR)
	grep -q '^  MODE: correct;' $<
	sed 's/^  MODE: correct;/  MODE: $*;/' $< > $@

$(MODEL_DIR)/pipeline.m: model/pipeline.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

# the thread count is fixed in the generated C, so a run explores the same states
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a time-out, a crash or a missing summary line fails like an error trace
model: $(addprefix $(MODEL_DIR)/,$(MODEL_RUNS))
	@status=0; \
	for name in $(MODEL_RUNS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  code=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $$log 2>&1 || code=$$?; \
	  states=$$(grep -A2 'State Space Explored' $$log | tail -1 | sed 's/^[[:space:]]*//' || true); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass, $$states"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, over $(MODEL_LIMIT) s"; status=1; \
	  else \
	    echo "model $$name: FAIL (exit $$code), see $$log"; \
	    grep -m1 -A2 'error trace for' $$log || true; status=1; \
	  fi; \
	done; \
	exit $$status

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.m
