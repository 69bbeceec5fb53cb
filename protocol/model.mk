# MODEL CHECKING
# Each model becomes a C verifier that must explore its whole state space
# and end with no error. A model that outgrows the time limit fails.

MODEL_DIR        := $(ADM_BUILD)/protocol
MODEL_NAMES      := reservation counter_engine
MODEL_THREADS    ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_CFLAGS     := -std=c11 -O2 -mcx16

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_DIR)/%.c: protocol/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_DIR)/%.verifier
	@log=$(MODEL_DIR)/$*.log; \
	if timeout $(MODEL_TIME_LIMIT) $< > $$log 2>&1 && grep -q 'No error found' $$log; then \
	  echo "model $*: $$(grep -A2 'State Space Explored' $$log | tail -1 | sed 's/^[[:space:]]*//')"; \
	else \
	  grep -v 'states explored in' $$log | tail -60; \
	  echo "model $*: FAILED (see $$log)"; \
	  exit 1; \
	fi
