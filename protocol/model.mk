MODEL_DIR ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# the pipeline model always has an enabled cycle rule, so its deadlock check is the liveness property
DEADLOCK_messages = stuck
DEADLOCK_walk_pipeline = off

# each of these rules, switched off, must make its model fail
BROKEN_RULES = messages:RESERVATION messages:DRAIN_WAIT \
  walk_pipeline:RESERVATION walk_pipeline:RETURN_FIRST walk_pipeline:ROTATION

.PHONY: model model-broken model-messages model-walk_pipeline
.PRECIOUS: $(MODEL_DIR)/%.c

model: model-messages model-walk_pipeline

$(MODEL_DIR)/%.c: protocol/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (apt-get install -y rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run that times out, or ends without the verifier's own pass line, fails
model-messages model-walk_pipeline: model-%: $(MODEL_DIR)/%.verifier
	@rc=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || rc=$$?; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  tail -60 $(MODEL_DIR)/$*.log; echo "model $* FAILED (exit $$rc)"; exit 1; \
	fi; \
	echo "model $*: no error, $$(grep 'states, ' $(MODEL_DIR)/$*.log | tr -s ' \t' ' ')"

model-broken:
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)/broken
	@for pair in $(BROKEN_RULES); do \
	  model=$${pair%%:*}; rule=$${pair##*:}; name=$(MODEL_DIR)/broken/$${model}_$$rule; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" protocol/$$model.m > $$name.m; \
	  grep -q "^  $$rule: false;" $$name.m || { echo "$$rule not found in $$model"; exit 1; }; \
	  deadlock=$(DEADLOCK_messages); [ $$model = walk_pipeline ] && deadlock=$(DEADLOCK_walk_pipeline); \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock \
	    --output $$name.c $$name.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$name.verifier $$name.c -lpthread || exit 1; \
	  rc=0; timeout $(MODEL_TIMEOUT) $$name.verifier > $$name.log 2>&1 || rc=$$?; \
	  if [ $$rc -eq 124 ] || ! grep -q "error(s) found" $$name.log; then \
	    echo "model $$model without $$rule: no error found, expected one"; exit 1; \
	  fi; \
	  echo "model $$model without $$rule: $$(grep -m1 -E 'Assertion failed|liveness|deadlock' $$name.log | sed 's/^[[:space:]]*//')"; \
	done
