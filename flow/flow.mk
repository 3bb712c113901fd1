# Physical flow, on OpenROAD-flow-scripts
#
# Each stage reruns from the saved database of the stage before whenever the
# content of its settings or hooks changes. Stages follow checksums of their
# inputs rather than file dates, so a new checkout on a build folder that holds
# finished stages goes on from the first stage whose inputs differ. Everything
# lands under $(BUILD)/flow.

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/kimberlite/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)

# Thread counts are pinned by stage, since placement, the tree, routing and
# repair give the same result again only at the same count: synthesis, the
# floorplan and the change order at NUM_CORES (8, in flow/config.mk),
# placement and the tree at six, as in CI, the base route at seven, so that
# two trees of one placement can route side by side on fifteen cores, and
# the closure and the repair passes at twelve. Placement and the tree run
# mostly on one thread whatever the count, while detailed routing, most of
# the later stages' time, scales with it.
PLACE_CORES := 6
ORFS_PLACE = $(ORFS) NUM_CORES=$(PLACE_CORES)
BASE_ROUTE_CORES := 7
ORFS_BASE_ROUTE = $(ORFS) NUM_CORES=$(BASE_ROUTE_CORES)
ROUTE_CORES := 12
ORFS_ROUTE = $(ORFS) NUM_CORES=$(ROUTE_CORES)

FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_VIEWS := $(foreach sram,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,\
  $(BUILD)/views/$(sram).lef $(BUILD)/views/$(sram)_TT_1p8V_25C.lib)

.PHONY: synth floorplan place cts route final closure repair layout signoff-run feed-points check-floorplan placed-timing placement-image clock-grt \
  layout-image tree-image early ci-flow handoff route-clock

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds
layout: repair

# Input stamps
#
# A stage waits on $(STAMPS)/NAME.sha256, the checksums of the files in
# NAME_inputs, which is replaced only when the sums differ. A new stamp takes
# the date of its newest input, so that a build folder from before the stamps
# is judged by dates once rather than rebuilt. The + lets make -n and make -q
# refresh the stamps too, and the scratch file is named by the shell's id
# because both sign-off lanes can check one stamp at once.
STAMPS := $(BUILD)/stamps

$(STAMPS)/%.sha256: FORCE
	+@mkdir -p $(@D)
	+@sums=$@.$$$$; \
	sha256sum $(or $($*_inputs),$(error no input list for stamp $*)) > $$sums || { rm -f $$sums; exit 1; }; \
	if [ ! -e $@ ]; then \
	  touch -d @$$(stat -c %.9Y $($*_inputs) | sort -n | tail -n 1) $$sums; \
	  mv $$sums $@; \
	elif cmp -s $$sums $@; then \
	  rm $$sums; \
	else \
	  mv $$sums $@; \
	fi

FORCE:

views_inputs := scripts/sram_views.tcl

$(SRAM_VIEWS) &: $(STAMPS)/views.sha256
	tclsh scripts/sram_views.tcl $(BUILD)/views

synth_inputs := $(FLOW_RTL) design.json constraints/kimberlite_flow.sdc flow/config.mk flow/synth.mk

$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/synth.sha256 $(SRAM_VIEWS)
	$(ORFS) clean_synth
	$(ORFS) synth

floorplan_inputs := flow/floorplan.mk flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl flow/fastroute.tcl

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha256
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

place_inputs := flow/place.mk flow/pins.tcl flow/scan_stitch.tcl flow/padding.tcl flow/global_connect.tcl

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/place.sha256
	$(ORFS_PLACE) clean_place
	$(ORFS_PLACE) place

# Later stages start from the saved database with ORFS's do- targets, so
# that a stage never reruns the ones before it on its own account.
cts_inputs := flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/closure_procs.tcl flow/clock_tree.tcl flow/clock_size.tcl flow/clock_group.tcl \
  flow/clock_ndr.tcl flow/clock_balance.tcl flow/clock_procs.tcl flow/clock_parasitics.tcl flow/padding.tcl

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.sha256
	$(ORFS_PLACE) clean_cts
	$(ORFS_PLACE) do-cts

route_inputs := flow/route.mk flow/route_global.tcl flow/route_post.tcl flow/route_repair.tcl

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/route.sha256
	$(ORFS_BASE_ROUTE) clean_route
	$(ORFS_BASE_ROUTE) do-route

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(ORFS_BASE_ROUTE) clean_finish
	$(ORFS_BASE_ROUTE) do-finish
	$(ORFS_BASE_ROUTE) do-gds

# Closure: the repair of the routed base with extracted parasitics, and a
# new route of every signal net, written as the fill stage of its own
# variant and finished by the flow's final report and GDS steps.
CLOSURE_RESULTS := $(FLOW_WORK)/results/sky130hd/kimberlite/closure

closure: $(CLOSURE_RESULTS)/6_final.gds

closure_inputs := flow/closure.tcl flow/closure_procs.tcl flow/clock_procs.tcl

$(CLOSURE_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.gds $(STAMPS)/closure.sha256
	rm -rf $(CLOSURE_RESULTS) $(FLOW_WORK)/logs/sky130hd/kimberlite/closure $(FLOW_WORK)/reports/sky130hd/kimberlite/closure \
	  $(FLOW_WORK)/objects/sky130hd/kimberlite/closure
	$(ORFS_ROUTE) FLOW_VARIANT=closure RUN_SCRIPT=$(CURDIR)/flow/closure.tcl RUN_LOG_NAME_STEM=6_0_closure run
	test -f $@

$(CLOSURE_RESULTS)/6_final.gds: $(CLOSURE_RESULTS)/6_1_fill.odb
	$(ORFS_ROUTE) FLOW_VARIANT=closure do-6_report
	$(ORFS_ROUTE) FLOW_VARIANT=closure do-gds

# Repair: the last misses of the closure layout fixed by ECO on its routing,
# only the changed nets routed again, in four passes, each from the one
# before: on the release build's closure the first pass left -0.439 ns, the
# second -0.049 ns with 29 slew misses, and the third +0.065 ns with the
# clock nets' 16. The fourth also trims the core clock's latest sinks
# (KML_CLOCK_TRIM). Its variant is the layout of record, which sign-off
# reads and the change order starts from.
REPAIR_FIRST_RESULTS := $(FLOW_WORK)/results/sky130hd/kimberlite/repair_first
REPAIR_SECOND_RESULTS := $(FLOW_WORK)/results/sky130hd/kimberlite/repair_second
REPAIR_THIRD_RESULTS := $(FLOW_WORK)/results/sky130hd/kimberlite/repair_third
REPAIR_RESULTS := $(FLOW_WORK)/results/sky130hd/kimberlite/repair

repair: $(REPAIR_RESULTS)/6_final.gds

# repair_pass(variant, source variant, settings)
define repair_pass
	rm -rf $(FLOW_WORK)/results/sky130hd/kimberlite/$(1) $(FLOW_WORK)/logs/sky130hd/kimberlite/$(1) \
	  $(FLOW_WORK)/reports/sky130hd/kimberlite/$(1) $(FLOW_WORK)/objects/sky130hd/kimberlite/$(1)
	KML_REPAIR_SOURCE=$(2) $(3) $(ORFS_ROUTE) FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=6_0_repair run
	test -f $(FLOW_WORK)/results/sky130hd/kimberlite/$(1)/6_1_fill.odb
	KML_REPAIR_VARIANT=$(1) $(ORFS_ROUTE) FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/flow/repair_report.tcl RUN_LOG_NAME_STEM=6_0_repair_report run
endef

repair_first_inputs := flow/repair.tcl flow/repair_report.tcl flow/closure_procs.tcl

$(REPAIR_FIRST_RESULTS)/6_1_fill.odb: $(CLOSURE_RESULTS)/6_final.gds $(STAMPS)/repair_first.sha256
	$(call repair_pass,repair_first,closure)

$(REPAIR_SECOND_RESULTS)/6_1_fill.odb: $(REPAIR_FIRST_RESULTS)/6_1_fill.odb
	$(call repair_pass,repair_second,repair_first)

$(REPAIR_THIRD_RESULTS)/6_1_fill.odb: $(REPAIR_SECOND_RESULTS)/6_1_fill.odb
	$(call repair_pass,repair_third,repair_second)

repair_inputs := flow/clock_trim.tcl

$(REPAIR_RESULTS)/6_1_fill.odb: $(REPAIR_THIRD_RESULTS)/6_1_fill.odb $(STAMPS)/repair.sha256
	$(call repair_pass,repair,repair_third,KML_CLOCK_TRIM=1)

$(REPAIR_RESULTS)/6_final.gds: $(REPAIR_RESULTS)/6_1_fill.odb
	$(ORFS_ROUTE) FLOW_VARIANT=repair do-6_report
	$(ORFS_ROUTE) FLOW_VARIANT=repair do-gds

# Full sign-off on the routed layout, both modes and every corner
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed)
SIGNOFF_FLAGS ?=

signoff-run: $(REPAIR_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff-run.log

# Floorplan and scan targets on the placed database
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	FLOW_RESULTS=$(FLOW_RESULTS) openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl

# Slack at both corners with the sign-off modes' constraints, worst paths by
# unit, on the placed database or on a later one (STAGE=4_cts)
STAGE ?= 3_place

placed-timing: $(FLOW_RESULTS)/$(STAGE).odb
	for mode in func shift; do \
	  for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner STAGE=$(STAGE) FLOW_RESULTS=$(FLOW_RESULTS) \
	      openroad -no_init -no_splash -exit -threads 4 scripts/placed_timing.tcl \
	      | tee $(FLOW_WORK)/timing_$(STAGE)_$${mode}_$$corner.log | grep -v '^\[INFO'; \
	  done; \
	done

# Placement picture for the records
placement-image: $(FLOW_RESULTS)/3_place.odb
	echo 'read_db $<; write_def $(FLOW_WORK)/3_place.def' | openroad -no_init -no_splash -exit
	klayout -zz -r scripts/placement_image.py -rd layout=$(FLOW_WORK)/3_place.def -rd views=$(BUILD)/views -rd image=runs/placement.png

# Routed layout picture for the records
layout-image: $(REPAIR_RESULTS)/6_final.gds
	klayout -zz -r scripts/layout_image.py -rd layout=$< -rd image=runs/layout.png

# Placement and clock-tree picture of the layout of record: cells by kind and
# the clock nets' routed wires by tree level, with no supply grid or fill
tree-image: $(REPAIR_RESULTS)/6_final.gds scripts/tree_image.tcl scripts/tree_image.py
	TREE_ODB=$(REPAIR_RESULTS)/6_final.odb TREE_SHAPES=$(FLOW_WORK)/tree_shapes.txt openroad -no_init -no_splash -exit scripts/tree_image.tcl
	klayout -zz -r scripts/tree_image.py -rd shapes=$(FLOW_WORK)/tree_shapes.txt -rd image=runs/tree.png

early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/kimberlite.toml --early $<

# CI's part of the flow, at a thread count that leaves room for the function
# checks beside it (CI_FLOW_CORES, in the Makefile). The early sign-off run is
# that of the early target with the same count.
ci-flow:
	$(MAKE) --no-print-directory check-floorplan NUM_CORES=$(CI_FLOW_CORES)
	signoff run signoff/kimberlite.toml --early $(FLOW_RESULTS)/3_place.odb -j $(CI_FLOW_CORES)

# Hand-off views of one layout: GDS, abstract LEF, netlist, SDC by mode, and
# SPEF and Liberty at each corner, each corner in a session of its own.
# $(call handoff_views,RESULTS,FOLDER) writes those of RESULTS/6_final.odb.
define handoff_views
rm -rf $(2)
mkdir -p $(2)
cp $(1)/6_final.gds $(2)/kimberlite.gds
cp constraints/kimberlite_func.sdc constraints/kimberlite_shift.sdc $(2)/
for view in ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min; do \
  CORNER=$${view%:*} RC=$${view#*:} HANDOFF_ODB=$(1)/6_final.odb HANDOFF_DIR=$(2) \
    openroad -no_init -no_splash -exit -threads 2 scripts/handoff.tcl > $(2)/$${view%:*}.log 2>&1 & \
done; \
failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
  grep -q "^handoff: $$corner written" $(2)/$$corner.log || { echo "FAIL handoff: $$corner (see $(2)/$$corner.log)"; failed=1; }; \
done; \
test $$failed = 0 && test -s $(2)/kimberlite.lef && test -s $(2)/kimberlite.v
endef

# Both revisions: the change order's first (handoff-eco, in eco/eco.mk), then
# the layout of record's
HANDOFF_DIR := $(BUILD)/handoff

handoff: $(REPAIR_RESULTS)/6_final.gds $(SRAM_VIEWS) handoff-eco
	$(call handoff_views,$(REPAIR_RESULTS),$(HANDOFF_DIR))

# Clock-tree figures and the stage table at global route, with the
# global-route parasitics that the routing stage writes. The detailed route
# is only worth running once the latest sink has 0.3 ns in hand here.
CLOCK_GRT_DIR := $(BUILD)/own/clock-grt

clock-grt: $(FLOW_RESULTS)/5_1_grt.odb
	@test -f $(FLOW_RESULTS)/5_1_grt_slow.spef || { echo "FAIL clock-grt: no global-route parasitics"; exit 1; }
	@mkdir -p $(CLOCK_GRT_DIR)
	@failed=""; \
	for corner in ss_100C_1v60 tt_025C_1v80; do \
	  log=$(CLOCK_GRT_DIR)/func_$$corner.log; \
	  MODE=func CORNER=$$corner CLOCK_ODB=$(FLOW_RESULTS)/5_1_grt.odb CLOCK_SPEF=$(FLOW_RESULTS)/5_1_grt_slow.spef \
	    openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree.tcl > $$log 2>&1 && status=0 || status=$$?; \
	  grep -v '^\[\(INFO\|WARNING\)' $$log || true; \
	  if [ $$status != 0 ] || ! grep -q "^clock_tree: func $$corner pass" $$log; then failed="$$failed $$corner"; fi; \
	done; \
	MODE=func CORNER=ss_100C_1v60 CLOCK_UNITS=1 CLOCK_ODB=$(FLOW_RESULTS)/5_1_grt.odb CLOCK_SPEF=$(FLOW_RESULTS)/5_1_grt_slow.spef \
	  openroad -no_init -no_splash -exit -threads 4 scripts/clock_stages.tcl 2>&1 | grep -v '^\[' > $(CLOCK_GRT_DIR)/stages.log; \
	if [ -n "$$failed" ]; then echo "FAIL clock-grt:$$failed"; exit 1; fi; \
	echo "clock-grt PASS"

# Clock-tree figures of the routed base (or ROUTE_CLOCK_ODB), as the runs
# record gives them for a tree's first route: the slow corner's extraction
# with the closure's rules, the own clock-tree check and stage table on it,
# and the clock wire by layer (scripts/clock_layers.py)
ROUTE_CLOCK_ODB ?= $(FLOW_RESULTS)/5_route.odb
ROUTE_CLOCK_DIR := $(BUILD)/own/route-clock

route-clock: $(ROUTE_CLOCK_ODB)
	@rm -rf $(ROUTE_CLOCK_DIR)
	@mkdir -p $(ROUTE_CLOCK_DIR)
	EXTRACT_ODB=$(ROUTE_CLOCK_ODB) EXTRACT_OUT=$(ROUTE_CLOCK_DIR) openroad -no_init -no_splash -exit -threads 4 scripts/route_extract.tcl \
	  > $(ROUTE_CLOCK_DIR)/extract.log 2>&1 || { tail -5 $(ROUTE_CLOCK_DIR)/extract.log; echo "FAIL route-clock: extraction"; exit 1; }
	grep -q '^route_extract: ' $(ROUTE_CLOCK_DIR)/extract.log || { echo "FAIL route-clock: extraction did not finish"; exit 1; }
	MODE=func CORNER=ss_100C_1v60 CLOCK_ODB=$(ROUTE_CLOCK_ODB) CLOCK_SPEF=$(ROUTE_CLOCK_DIR)/slow.spef \
	  openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree.tcl > $(ROUTE_CLOCK_DIR)/clock_tree.log 2>&1 || true
	grep -v '^\[' $(ROUTE_CLOCK_DIR)/clock_tree.log
	grep -q '^clock_tree: [0-9]* clock buffers' $(ROUTE_CLOCK_DIR)/clock_tree.log \
	  || { echo "FAIL route-clock: the clock-tree figures did not finish"; exit 1; }
	MODE=func CORNER=ss_100C_1v60 CLOCK_UNITS=1 CLOCK_ODB=$(ROUTE_CLOCK_ODB) CLOCK_SPEF=$(ROUTE_CLOCK_DIR)/slow.spef \
	  openroad -no_init -no_splash -exit -threads 4 scripts/clock_stages.tcl 2>&1 | grep -v '^\[' > $(ROUTE_CLOCK_DIR)/stages.log
	python3 scripts/clock_layers.py $(ROUTE_CLOCK_DIR)/route.def $(ROUTE_CLOCK_DIR)/trunks.txt | tee $(ROUTE_CLOCK_DIR)/layers.txt

# Sign-off's feed points for the static drop, from the floorplan's met5
# straps, spliced into both sign-off configurations
feed-points: $(FLOW_RESULTS)/2_floorplan.odb scripts/feed_points.tcl scripts/feed_points.py
	FEED_ODB=$< FEED_TOML=$(FLOW_WORK)/feed_points.toml openroad -no_init -no_splash -exit scripts/feed_points.tcl
	python3 scripts/feed_points.py $(FLOW_WORK)/feed_points.toml signoff/kimberlite.toml signoff/kimberlite_eco.toml
