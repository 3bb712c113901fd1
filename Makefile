# Kimberlite-MLM build
#
# make ci        what CI runs, in two lanes side by side: lock, design,
#                bench, coverage and mutants, then the change order's bench
#                and the tick-clear proof;
#                the flow through global placement, the floorplan check and
#                the early sign-off run
# make signoff   the layout to GDS and its picture, the sign-off run and the
#                own checks, then the change order's layout, sign-off run
#                and own checks
# make handoff   hand-off views of both revisions, in build/handoff and
#                build/handoff-eco
# make bench     the testbench runs on the RTL
# make model     the Murphi models of the reorder tracker (outside CI)

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

export BUILD := $(CURDIR)/build
SIGNOFF_CONFIG := signoff/kimberlite.toml

.PHONY: all ci ci-function ci-eco ci-prove signoff bench model clean

all: bench

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include signoff/own.mk
include eco/eco.mk

# CI runs in two lanes side by side within eight threads: the flow through
# placement with six, and the function checks, then the change order's, with
# two. Each part has a log of its own, printed whole when the part ends.
CI_FLOW_CORES := 6
CI_CHECK_CORES := 2
CI_DIR = $(BUILD)/ci

# Function checks on the sources
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CHECK_CORES) --out $(BUILD)/signoff/ci-function

# The hold queue's tick-clear proof
ci-prove:
	$(MAKE) --no-print-directory prove PROOF_DIR=$(BUILD)/ci/proof

# The change order's patched sources: lock, design and bench
ci-eco: eco-sources
	signoff run signoff/kimberlite_eco.toml --only lock,design,bench -j $(CI_CHECK_CORES) --out $(BUILD)/signoff/ci-eco

# The lock keeps the two lanes from printing their logs into each other.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@lane() { \
	  for part in "$$@"; do \
	    status=0; \
	    $(MAKE) --no-print-directory $$part > $(CI_DIR)/$$part.log 2>&1 || status=$$?; \
	    echo $$status > $(CI_DIR)/$$part.status; \
	    { \
	      flock 9; \
	      echo; echo "ci: $$part log"; cat $(CI_DIR)/$$part.log; \
	      if [ $$status = 0 ]; then echo "ci: $$part passed after $$((SECONDS / 60)) min"; \
	      else echo "FAIL ci: $$part (exit $$status) after $$((SECONDS / 60)) min"; fi; \
	    } 9> $(CI_DIR)/print.lock; \
	  done; \
	}; \
	echo "ci: logs in $(CI_DIR)"; \
	lane ci-function ci-eco ci-prove & \
	lane ci-flow & \
	wait; \
	passed=0; failed=""; \
	for part in ci-function ci-eco ci-prove ci-flow; do \
	  if [ "$$(cat $(CI_DIR)/$$part.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); else failed="$$failed $$part"; fi; \
	done; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	if [ -n "$$failed" ]; then echo "FAIL ci:$$failed"; exit 1; fi

# Layout, sign-off run and own checks, in two lanes once the layout stands:
# the base's picture, sign-off run and own checks, and beside them the
# change order's layout, sign-off run and own checks (eight threads each).
# Each step runs even when one before it fails, so that every miss is
# reported, and each lane's log is printed whole when the lane ends.
SIGNOFF_LANES = $(BUILD)/signoff-lanes

signoff: layout
	@rm -rf $(SIGNOFF_LANES)
	@mkdir -p $(SIGNOFF_LANES)
	@lane() { \
	  name=$$1; shift; failed=""; \
	  for target in "$$@"; do \
	    $(MAKE) --no-print-directory $$target >> $(SIGNOFF_LANES)/$$name.log 2>&1 || failed="$$failed $$target"; \
	  done; \
	  echo "$$failed" > $(SIGNOFF_LANES)/$$name.failed; \
	  { flock 9; echo; echo "signoff: $$name lane log"; cat $(SIGNOFF_LANES)/$$name.log; } 9> $(SIGNOFF_LANES)/print.lock; \
	}; \
	lane base layout-image signoff-run own-checks & \
	lane eco eco-signoff eco-own-checks & \
	wait; \
	failed="$$(cat $(SIGNOFF_LANES)/base.failed 2>/dev/null || echo ' base lane')$$(cat $(SIGNOFF_LANES)/eco.failed 2>/dev/null || echo ' eco lane')"; \
	if [ -n "$$(echo $$failed)" ]; then echo "FAIL signoff:$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD)/*
