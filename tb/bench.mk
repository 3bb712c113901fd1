# Testbench: Verilator build in build/bench and every run of design.json

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_JSON = python3 -c 'import json, sys; print(eval(sys.argv[1], {"d": json.load(open("design.json"))}))'
BENCH_PERIOD = $(shell $(BENCH_JSON) 'd["clocks"][0]["period_ns"]')
BENCH_RTL ?= $(shell $(BENCH_JSON) '" ".join(d["files"])')
BENCH_FILES ?= $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_TOP = $(shell $(BENCH_JSON) 'd["bench"]["top"]')

# The clock-gate cell comes from the kit's functional model, the macros
# from models/. The warnings that sign-off ignores are ignored here too.
BENCH_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -Itb --top-module $(BENCH_TOP) -j $(BENCH_JOBS) \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: design.json $(BENCH_RTL) $(BENCH_FILES) $(wildcard tb/*.svh) $(wildcard models/*.v)
	@test -f $(BENCH_CELLS)/sky130_fd_sc_hd.v || (echo "bench: no sky130_fd_sc_hd models under PDK_ROOT=$(PDK_ROOT)"; exit 1)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o bench \
	  $(BENCH_RTL) models/*.v $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
	  $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (grep -m 20 "%Error" $(BENCH_DIR)/build.log; exit 1)

# One run per plusargs entry, at most BENCH_JOBS at a time. A run passes
# when its last line is BENCH PASS and nothing failed on the way.
bench: $(BENCH_DIR)/obj/bench
	@rm -f $(BENCH_DIR)/run.*.log $(BENCH_DIR)/args.* $(BENCH_DIR)/failed
	@$(BENCH_JSON) '"\n".join(d["bench"]["plusargs"])' | while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,.+-]/_/g'); \
	  echo "$$args +period_ns=$(BENCH_PERIOD)" > $(BENCH_DIR)/args.$$name; \
	done
	@ls $(BENCH_DIR)/args.* | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  'name=$${1#*/args.}; log=$(BENCH_DIR)/run.$$name.log; \
	   $(BENCH_DIR)/obj/bench +verilator+seed+1 $$(cat $$1) > $$log 2>&1; \
	   last=$$(grep -v "^- \|^FIGURE \|^ *$$" $$log | tail -1); \
	   if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$log; then \
	     echo "PASS $$name ($$(grep -o "cpu [0-9.]* s" $$log | tail -1))"; \
	   else echo "FAIL $$name: $$(grep -m 1 "ERROR\|%Error\|%Fatal\|BENCH FAIL" $$log)"; touch $(BENCH_DIR)/failed; fi' _ {}
	@grep -h "^FIGURE" $(BENCH_DIR)/run.*.log || true
	@rm -f $(BENCH_DIR)/args.*
	@test ! -f $(BENCH_DIR)/failed

# Proof that the hold queue's tick counter needs no reset clear
# (SymbiYosys, a few minutes on two threads). Each task must end PASS:
# a failed or undecided proof fails the target.
PROOF_DIR ?= build/proof

.PHONY: prove
prove:
	@rm -rf $(PROOF_DIR)
	@mkdir -p $(PROOF_DIR)
	cd tb && sby -f -j 2 --prefix $(abspath $(PROOF_DIR))/tick_clear tick_clear.sby
	@for task in queue regfile; do \
	  grep -q "DONE (PASS, rc=0)" $(PROOF_DIR)/tick_clear_$$task/logfile.txt || { echo "FAIL prove: $$task"; exit 1; }; \
	done; \
	echo "prove PASS"
