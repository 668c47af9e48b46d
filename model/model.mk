MODEL_NAMES := slot_messages slot_pipeline
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_CHECKERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

.PHONY: model

# Both checkers run even when the first fails, and the target fails if either does.
model: $(MODEL_CHECKERS)
	@status=0; \
	for checker in $(MODEL_CHECKERS); do \
	  echo "$$checker"; \
	  if $$checker > $$checker.log 2>&1; then \
	    grep -E 'cover|states,' $$checker.log; \
	  else \
	    grep -A 2 'trace for the error' $$checker.log; \
	    grep -v Undefined $$checker.log | tail -n 40; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_CHECKERS): $(MODEL_BUILD)/%: model/%.m
	mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@.c $<
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread
