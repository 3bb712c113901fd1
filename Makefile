# Kimberlite-MLM build
#
# make ci        what CI runs: lock, design, bench, coverage and mutants,
#                the change order's bench, the flow through global
#                placement, the floorplan check and the early sign-off run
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

.PHONY: all ci ci-function ci-eco signoff bench model clean

all: bench

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include signoff/own.mk
include eco/eco.mk

# Function checks on the sources
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

# The change order's patched sources: lock, design and bench
ci-eco: eco-sources
	signoff run signoff/kimberlite_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci-eco

ci: ci-function ci-eco ci-flow

# Layout, sign-off run and own checks. Each step after the layout runs even
# when one before it fails, so that every miss is reported.
signoff: layout
	@failed=""; \
	for target in layout-image signoff-run own-checks eco-signoff eco-own-checks; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff:$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD)/*
