# PROTOCOL MODELS
MODEL_DIR := $(CURDIR)/build/model
MODEL_SRC := $(CURDIR)/model
MODEL_NAMES := arq_messages state_pipeline

.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur not found; apt-get install rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@set -e; for name in $(MODEL_NAMES); do \
	  rumur --quiet --threads 2 --value-type int16_t --output $(MODEL_DIR)/$$name.c $(MODEL_SRC)/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	done
	@set -e; for name in $(MODEL_NAMES); do \
	  status=0; timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $$name ran past 5 minutes" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name failed, see $(MODEL_DIR)/$$name.log" >&2; exit 1; fi; \
	  grep "states, " $(MODEL_DIR)/$$name.log | sed "s/^[[:space:]]*/model: $$name /"; \
	done
