# Own checks for what the signoff command does not measure. Each prints a
# FAIL line and exits non-zero where its target is missed or it cannot run.

OWN_DIR ?= $(BUILD)/own
OWN_RESULTS ?= $(BUILD)/flow/results/sky130hd/kimberlite/repair
OWN_PARASITICS ?= $(BUILD)/signoff/kimberlite/parasitics
OWN_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
OWN_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
OWN_DESIGN ?= design.json
OWN_JSON = python3 -c 'import json, sys; print(eval(sys.argv[1], {"d": json.load(open("$(OWN_DESIGN)"))}))'
OWN_OPENROAD = openroad -no_init -no_splash -exit -threads 4
OWN_ICARUS = iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1

.PHONY: own-checks fourstate scan-shift clock-tree idle-power crossings

# Every check runs, and the first failure does not hide the others. The
# floorplan check covers the starting utilization.
own-checks:
	@failed=""; \
	for check in check-floorplan fourstate scan-shift clock-tree idle-power; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "own-checks PASS"

# Four-state simulation
FOURSTATE_FILES ?= $(shell $(OWN_JSON) '" ".join(d["files"])')

fourstate:
	@test -f "$(OWN_DESIGN)" || { echo "FAIL fourstate: no design description $(OWN_DESIGN)"; exit 1; }
	@mkdir -p $(OWN_DIR)/fourstate
	@echo "fourstate: $(OWN_DESIGN)"
	@$(OWN_ICARUS) -o $(OWN_DIR)/fourstate/sim.vvp -s kml_fourstate_tb $(FOURSTATE_FILES) models/*.v \
	  $(OWN_CELLS)/primitives.v $(OWN_CELLS)/sky130_fd_sc_hd.v scripts/fourstate/kml_fourstate_tb.sv \
	  > $(OWN_DIR)/fourstate/build.log 2>&1 || \
	  { grep -v "sorry: constant selects" $(OWN_DIR)/fourstate/build.log | head -20; \
	    echo "FAIL fourstate: Icarus cannot build the RTL"; exit 1; }
	@vvp -n $(OWN_DIR)/fourstate/sim.vvp > $(OWN_DIR)/fourstate/run.log 2>&1 && status=0 || status=$$?; \
	  grep -v '^VCD\|\$$finish' $(OWN_DIR)/fourstate/run.log || true; \
	  test $$status = 0 && grep -q '^FOURSTATE PASS' $(OWN_DIR)/fourstate/run.log || \
	  { echo "FAIL fourstate: see $(OWN_DIR)/fourstate/run.log"; exit 1; }

# Scan shift on the stitched netlist of the final database (SCAN_ODB can name
# a placed one while the layout is being built)
SCAN_ODB ?= $(OWN_RESULTS)/6_final.odb

scan-shift:
	@test -f "$(SCAN_ODB)" || { echo "FAIL scan-shift: no database $(SCAN_ODB)"; exit 1; }
	@mkdir -p $(OWN_DIR)/scan
	@echo "scan-shift: $(SCAN_ODB)"
	@SCAN_ODB=$(SCAN_ODB) SCAN_OUT=$(OWN_DIR)/scan $(OWN_OPENROAD) scripts/scan_shift/scan_netlist.tcl \
	  > $(OWN_DIR)/scan/netlist.log 2>&1 && status=0 || status=$$?; grep '^FAIL\|^scan_shift' $(OWN_DIR)/scan/netlist.log || true; \
	  test $$status = 0 || { echo "FAIL scan-shift: the chains could not be traced in $(SCAN_ODB)"; exit 1; }
	@$(OWN_ICARUS) -I $(OWN_DIR)/scan -o $(OWN_DIR)/scan/sim.vvp -s kml_scan_shift_tb $(OWN_DIR)/scan/kimberlite.v \
	  models/*.v $(OWN_CELLS)/primitives.v $(OWN_CELLS)/sky130_fd_sc_hd.v scripts/scan_shift/kml_scan_shift_tb.sv \
	  > $(OWN_DIR)/scan/build.log 2>&1 || \
	  { head -20 $(OWN_DIR)/scan/build.log; echo "FAIL scan-shift: Icarus cannot build the netlist"; exit 1; }
	@vvp -n $(OWN_DIR)/scan/sim.vvp > $(OWN_DIR)/scan/run.log 2>&1 && status=0 || status=$$?; \
	  grep -v '^VCD\|\$$finish' $(OWN_DIR)/scan/run.log || true; \
	  test $$status = 0 && grep -q '^SCAN SHIFT PASS' $(OWN_DIR)/scan/run.log || \
	  { echo "FAIL scan-shift: see $(OWN_DIR)/scan/run.log"; exit 1; }

# Clock trees: one session for each mode and corner, with the extracted
# parasitics of that corner. The final database must have them. An earlier
# one (CLOCK_ODB after the tree) is timed with placement estimates when they
# are missing or older than it.
CLOCK_ODB ?= $(OWN_RESULTS)/6_final.odb

clock-tree:
	@test -f "$(CLOCK_ODB)" || { echo "FAIL clock-tree: no database $(CLOCK_ODB)"; exit 1; }
	@mkdir -p $(OWN_DIR)/clock
	@failed=""; \
	for mode in func shift; do \
	  for corner in $(OWN_CORNERS); do \
	    spef=$(OWN_PARASITICS)/$$corner.spef; \
	    log=$(OWN_DIR)/clock/$${mode}_$$corner.log; \
	    if [ ! $$spef -nt $(CLOCK_ODB) ]; then \
	      spef=""; \
	      if [ $(notdir $(CLOCK_ODB)) = 6_final.odb ]; then \
	        echo "FAIL clock-tree: no extracted parasitics of $$corner newer than $(CLOCK_ODB)"; \
	        failed="$$failed $$mode/$$corner"; \
	        continue; \
	      fi; \
	    fi; \
	    MODE=$$mode CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$$spef \
	      $(OWN_OPENROAD) scripts/clock_tree.tcl > $$log 2>&1 && status=0 || status=$$?; \
	    grep -v '^\[\(INFO\|WARNING\)' $$log || true; \
	    if [ $$status != 0 ] || ! grep -q "^clock_tree: $$mode $$corner pass" $$log; then failed="$$failed $$mode/$$corner"; fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL clock-tree:$$failed"; exit 1; fi; \
	echo "clock-tree PASS"

# Paths between core_clk and axi_clk: worst setup and hold slack at each mode
# and corner on the extracted layout, for the integration notes' offset
# window. A report, not a check: sign-off judges the slack.
CROSSING_ODB ?= $(OWN_RESULTS)/6_final.odb

crossings:
	@test -f "$(CROSSING_ODB)" || { echo "FAIL crossings: no database $(CROSSING_ODB)"; exit 1; }
	@mkdir -p $(OWN_DIR)/crossing
	@failed=""; \
	for mode in func shift; do \
	  for corner in $(OWN_CORNERS); do \
	    spef=$(OWN_PARASITICS)/$$corner.spef; \
	    log=$(OWN_DIR)/crossing/$${mode}_$$corner.log; \
	    if [ ! $$spef -nt $(CROSSING_ODB) ]; then \
	      echo "FAIL crossings: no extracted parasitics of $$corner newer than $(CROSSING_ODB)"; \
	      failed="$$failed $$mode/$$corner"; continue; \
	    fi; \
	    MODE=$$mode CORNER=$$corner CROSSING_ODB=$(CROSSING_ODB) CROSSING_SPEF=$$spef \
	      $(OWN_OPENROAD) scripts/crossing_paths.tcl > $$log 2>&1 && status=0 || status=$$?; \
	    grep '^crossing: .* worst\|^FAIL' $$log || true; \
	    if [ $$status != 0 ] || ! grep -q "^crossing: $$mode $$corner done" $$log; then failed="$$failed $$mode/$$corner"; fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL crossings:$$failed"; exit 1; fi

# Idle power: the bench's idle and workload runs on the final netlist, traced
# in the window that each run reports, and timed with extracted parasitics
POWER_ODB ?= $(wildcard $(OWN_RESULTS)/6_final.odb)
POWER_SPEF ?= $(OWN_PARASITICS)/tt_025C_1v80.spef
POWER_DIR = $(OWN_DIR)/power
POWER_BENCH = $(shell $(OWN_JSON) '" ".join(d["bench"]["files"])')
POWER_PACKAGES = $(shell $(OWN_JSON) '" ".join(path for path in d["files"] if path.endswith("_pkg.sv"))')
POWER_INCLUDE = $(shell $(OWN_JSON) '" ".join("-I" + path for path in d["bench"]["inc"])')
POWER_FLAGS = --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique $(POWER_INCLUDE) -j 4

idle-power: $(SRAM_VIEWS)
	@test -f "$(OWN_DESIGN)" || { echo "FAIL idle-power: no design description $(OWN_DESIGN)"; exit 1; }
	@test -n "$(POWER_ODB)" || { echo "FAIL idle-power: no final database under $(OWN_RESULTS)"; exit 1; }
	@test "$(POWER_SPEF)" -nt "$(POWER_ODB)" || { echo "FAIL idle-power: no extracted parasitics newer than the database ($(POWER_SPEF))"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@echo "idle-power: $(POWER_ODB) with $(POWER_SPEF)"
	@POWER_ODB=$(POWER_ODB) POWER_NETLIST=$(POWER_DIR)/kimberlite.v $(OWN_OPENROAD) scripts/idle_power/netlist.tcl \
	  > $(POWER_DIR)/netlist.log 2>&1 || { tail $(POWER_DIR)/netlist.log; echo "FAIL idle-power: no netlist"; exit 1; }
	@POWER_DIR=$(POWER_DIR) POWER_ODB=$(POWER_ODB) POWER_NETLIST=$(POWER_DIR)/kimberlite.v \
	  POWER_DESIGN=$(OWN_DESIGN) POWER_PACKAGES="$(POWER_PACKAGES)" POWER_BENCH="$(POWER_BENCH)" POWER_FLAGS="$(POWER_FLAGS)" \
	  POWER_SPEF=$(POWER_SPEF) \
	  OWN_OPENROAD="$(OWN_OPENROAD)" scripts/idle_power/idle_power.sh
