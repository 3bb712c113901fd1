# Kimberlite-MLM build
#
# make ci        what CI runs: lock, design, bench, coverage and mutants,
#                the flow through global placement, the floorplan check and
#                the early sign-off run
# make signoff   every stage to GDS, the change order, sign-off and own checks
# make bench     the testbench runs on the RTL
# make model     the Murphi models of the reorder tracker (outside CI)

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

export BUILD := $(CURDIR)/build
SIGNOFF_CONFIG := signoff/kimberlite.toml

.PHONY: all ci signoff bench model clean

all: bench

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include signoff/own.mk

# Function checks on the sources
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

ci: ci-function ci-flow

clean:
	rm -rf $(BUILD)/*
