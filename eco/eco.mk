# Change order: CONTROL.discard_beyond. The frozen rtl/ and tb/ stay as they
# are, and the change is applied as patches to a copy in build/eco/src.

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/doc.patch
ECO_BENCH_DIR ?= $(BUILD)/eco/bench
ECO_FLOW_WORK := $(BUILD)/eco/flow
ECO_SYNTH := $(ECO_FLOW_WORK)/results/sky130hd/kimberlite/eco/1_2_yosys.v

.PHONY: eco-sources eco-bench eco-synth

# A clean copy every time. patch runs without fuzz, so a hunk that does not
# apply exactly stops the build. Sign-off reads a design's files from the
# project root, so it gets its own description of the copy
# (kimberlite_eco.json), while the copy's design.json serves its bench.
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models doc design.json $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	python3 eco/eco_design.py $(ECO_SRC)/design.json $(patsubst $(CURDIR)/%,%,$(ECO_SRC)) > $(ECO_SRC)/kimberlite_eco.json

# The patched bench, built and run inside the copy by the frozen bench.mk
eco-bench: eco-sources
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench BENCH_DIR=$(ECO_BENCH_DIR)

# The patched RTL synthesized with the base settings, as a flow variant of its own
eco-synth: eco-sources $(SRAM_VIEWS)
	rm -rf $(ECO_FLOW_WORK)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_FLOW_WORK) \
	  FLOW_VARIANT=eco VERILOG_FILES="$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json $(ECO_SRC))" \
	  synth
	test -f $(ECO_SYNTH)
