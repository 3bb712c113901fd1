# Change order: CONTROL.discard_beyond. The frozen rtl/ and tb/ stay as they
# are, and the change is applied as patches to a copy in build/eco/src.

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/doc.patch
ECO_BENCH_DIR ?= $(BUILD)/eco/bench
ECO_FLOW_WORK := $(BUILD)/eco/flow
ECO_SYNTH := $(ECO_FLOW_WORK)/results/sky130hd/kimberlite/eco/1_2_yosys.v

.PHONY: eco-sources eco-bench eco-synth eco eco-signoff handoff-eco eco-own-checks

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

# Layout: the change made by hand on the routed base of record, written as the
# fill stage of flow variant eco and finished by the flow's final report and
# GDS steps. Sign-off compares it with the patched netlist from eco-synth.
ECO_RESULTS := $(FLOW_WORK)/results/sky130hd/kimberlite/eco

eco: eco-synth $(ECO_RESULTS)/6_final.gds

eco_inputs := eco/eco.tcl flow/closure_procs.tcl

$(ECO_RESULTS)/6_1_fill.odb: $(REPAIR_RESULTS)/6_final.gds $(STAMPS)/eco.sha256
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/sky130hd/kimberlite/eco $(FLOW_WORK)/reports/sky130hd/kimberlite/eco \
	  $(FLOW_WORK)/objects/sky130hd/kimberlite/eco
	$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds

eco-signoff: eco
	signoff run signoff/kimberlite_eco.toml -j 8 $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/eco-signoff.log

# Hand-off views of the ECO revision, the same set as the base revision's
ECO_HANDOFF_DIR := $(BUILD)/handoff-eco

handoff-eco: $(ECO_RESULTS)/6_final.gds $(SRAM_VIEWS)
	$(call handoff_views,$(ECO_RESULTS),$(ECO_HANDOFF_DIR))

# The own checks that the change touches, on the ECO layout with its sign-off
# parasitics and on the patched copy: the four-state run of the patched RTL,
# the new flop's place in its scan chain and its clock leaf, and idle power
# from the patched bench's idle and workload runs
ECO_PARASITICS ?= $(BUILD)/signoff/kimberlite_eco/parasitics

eco-own-checks: eco-sources
	@failed=""; \
	for check in fourstate scan-shift clock-tree idle-power; do \
	  $(MAKE) --no-print-directory $$check OWN_DESIGN=$(ECO_SRC)/kimberlite_eco.json OWN_RESULTS=$(ECO_RESULTS) \
	    OWN_PARASITICS=$(ECO_PARASITICS) OWN_DIR=$(BUILD)/own-eco || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL eco-own-checks:$$failed"; exit 1; fi; \
	echo "eco-own-checks PASS"
