# Murphi models of the reorder tracker (Debian package rumur)

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := tracker_rules tracker_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

# The verifiers run one after the other, so that the machine sees at most
# MODEL_THREADS threads. A verifier that errs, misses a cover point or runs
# past MODEL_SECONDS fails the target.
.PHONY: model
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	mkdir -p $(MODEL_DIR)
	status=0; \
	for name in $(MODEL_NAMES); do \
	  rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c model/$$name.m; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  if timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log; then \
	    echo "$$name: pass, $$(grep -A2 'State Space Explored' $(MODEL_DIR)/$$name.log | tail -n 1)"; \
	  else \
	    tail -n 80 $(MODEL_DIR)/$$name.log; \
	    echo "$$name: FAIL, see $(MODEL_DIR)/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
