# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD ?= build
NUM_CORES ?= 8
FLOW_VARIANT ?= base
VT ?= LVT RVT SLVT
RTL ?= rtl/cfr_pkg.sv $(filter-out rtl/cfr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC ?= constraints/func.sdc

BUILD_DIR := $(abspath $(BUILD))
TECH_DIR := $(BUILD_DIR)/tech
WORK_DIR := $(BUILD_DIR)/orfs
KEY_DIR := $(BUILD_DIR)/keys/$(FLOW_VARIANT)
RESULTS := $(WORK_DIR)/results/asap7/goldenrod_cfr/$(FLOW_VARIANT)
REPORTS := $(WORK_DIR)/reports/asap7/goldenrod_cfr/$(FLOW_VARIANT)
LOGS := $(WORK_DIR)/logs/asap7/goldenrod_cfr/$(FLOW_VARIANT)
PICTURE := $(BUILD_DIR)/goldenrod_cfr_place.png

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTPARALLEL:
.DEFAULT_GOAL := help

.PHONY: feed-points
.PHONY: eco-sources eco-patch eco-model eco-faults eco-test eco-merge-timing eco-merge-timing-fail eco-fold-length eco-fold-length-fail eco-synth eco-step eco-step-route eco-route-figures-cases eco-layout eco-record eco-own-checks eco-signoff eco-cones-cases eco-frozen-except eco-floorplan
.PHONY: help synth floorplan place cts grt route eco final picture signoff own-checks scan-shift slvt-share rc-correlation rc-fit own-checks-fail own-checks-fail-cases ci-flow four-state model model-check test clean FORCE

help:
	@echo "make synth | floorplan | place | cts | grt | route | final | ci-flow | clean"
	@echo "  NUM_CORES=$(NUM_CORES) BUILD=$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) VT='$(VT)'"

# TECHNOLOGY SET-UP
# Generated from the installed kit on every run, and replaced only when its content changes.
-include $(TECH_DIR)/tech.mk

$(TECH_DIR)/tech.mk: FORCE
	@tclsh flow/tech_setup.tcl $(PLATFORM_DIR) $(TECH_DIR)/new $(VT)
	@for file in tech.mk rc.tcl; do \
	  cmp -s $(TECH_DIR)/new/$$file $(TECH_DIR)/$$file || cp $(TECH_DIR)/new/$$file $(TECH_DIR)/$$file; \
	done

# ORFS
ORFS_SETTINGS = \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_DIR) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(RTL))" \
  SDC_FILE=$(abspath $(SDC)) \
  ASAP7_USE_VT="$(VT)" \
  DONT_USE_CELLS="$(TECH_DONT_USE_CELLS)" \
  LAYER_PARASITICS_FILE=$(TECH_DIR)/rc.tcl \
  HOLD_SLACK_MARGIN=$(HOLD_REPAIR)

# REPAIR TARGETS
# Each stage repairs to its margin of the ladder plus a guard, since legalisation, the tree and
# routing move the worst slack after repair. Run 06b, repaired to the margins themselves, ended
# 3.0, 14.9 and 24.6 ps short of the setup margins and 0.3 ps short of the hold margin.
SETUP_GUARD = 10
HOLD_GUARD = 5
plus = $(shell echo $$(( $(1) + $(2) )))
PLACE_REPAIR = $(call plus,$(PLACE_SETUP_MARGIN),$(SETUP_GUARD))
CTS_REPAIR = $(call plus,$(CTS_SETUP_MARGIN),$(SETUP_GUARD))
ROUTE_REPAIR = $(call plus,$(ROUTE_SETUP_MARGIN),$(SETUP_GUARD))
HOLD_REPAIR = $(call plus,$(HOLD_MARGIN),$(HOLD_GUARD))

ORFS = $(MAKE) -j1 --no-print-directory MAKEOVERRIDES= -C $(FLOW_HOME) $(ORFS_SETTINGS)

PLACE_ORFS = $(ORFS) SETUP_SLACK_MARGIN=$(PLACE_REPAIR) PLACE_REPAIR_MARGIN=$(PLACE_REPAIR) PLACE_HOLD_MARGIN=$(HOLD_REPAIR)

# STAGE KEYS
# A key holds the hash of its stage's files and settings, chained to the key before it, and is
# rewritten only when that hash changes. Stage outputs depend on keys, never on each other's dates,
# so a stage is redone exactly when the content of its inputs changes.
define write_key
	@mkdir -p $(@D)
	@{ cat /dev/null $(filter %.key,$^); sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_FILES = $(RTL) $(SDC) flow/config.mk flow/synth.tcl flow/synth_report.tcl $(TECH_DIR)/tech.mk $(TECH_DIR)/rc.tcl
FLOORPLAN_FILES = flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
GLOBAL_PLACE_FILES = flow/global_place.tcl flow/scan_stitch.tcl
PLACE_FILES = flow/place_repair.tcl flow/place_report.tcl flow/picture.tcl

$(KEY_DIR)/synth.key: FORCE
	$(call write_key,$(SYNTH_FILES),$(ORFS_SETTINGS))

$(KEY_DIR)/floorplan.key: $(KEY_DIR)/synth.key FORCE
	$(call write_key,$(FLOORPLAN_FILES),$(PLACE_REPAIR))

$(KEY_DIR)/global_place.key: $(KEY_DIR)/floorplan.key FORCE
	$(call write_key,$(GLOBAL_PLACE_FILES),)

$(KEY_DIR)/place.key: $(KEY_DIR)/global_place.key FORCE
	$(call write_key,$(PLACE_FILES),$(PLACE_REPAIR) $(HOLD_REPAIR))

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb
	@cat $(REPORTS)/synth_cells.txt

$(RESULTS)/1_synth.odb: $(KEY_DIR)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb
	@cat $(REPORTS)/floorplan_outline.txt

$(RESULTS)/2_floorplan.odb: $(KEY_DIR)/floorplan.key | $(RESULTS)/1_synth.odb
	$(PLACE_ORFS) do-floorplan

# GLOBAL PLACEMENT
# The floorplan fixes every pin, and place_pins crashes when no pin is free, so that step is a copy.
$(RESULTS)/3_3_place_gp.odb: $(KEY_DIR)/global_place.key | $(RESULTS)/2_floorplan.odb
	$(PLACE_ORFS) do-3_1_place_gp_skip_io
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb
	$(PLACE_ORFS) do-3_3_place_gp

# PLACEMENT
place: $(RESULTS)/3_place.odb
	@cat $(REPORTS)/place_summary.txt
	@echo "layout picture: $(PICTURE)"

$(RESULTS)/3_place.odb: $(KEY_DIR)/place.key | $(RESULTS)/3_3_place_gp.odb
	$(PLACE_ORFS) PLACE_PICTURE=$(PICTURE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CI FLOW
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_floorplan.tcl RUN_LOG_NAME_STEM=ci_floorplan \
	  CHECK_DATABASE=$(RESULTS)/2_floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_constraints.tcl RUN_LOG_NAME_STEM=ci_constraints \
	  CHECK_DATABASE=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(abspath $(SDC))
	@echo "ci-flow: PASS"

# CLOCK TREE
# The tree is built by the flow's TritonCTS step with the project's hooks: SRAM clock pins off the
# clock nets before it and onto the register tree after it, then the SDC again with
# ::clock_tree_built set (port budgets from the mean arrival) and timing repair at the CTS margin.
CTS_FILES = flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl
# Timing is repaired in POST_CTS_TCL, after the SDC is read again with the tree built.
CTS_SETTINGS = \
  PRE_CTS_TCL=$(CURDIR)/flow/cts_pre.tcl \
  POST_CTS_TCL=$(CURDIR)/flow/cts_post.tcl \
  SKIP_CTS_REPAIR_TIMING=1 \
  CTS_BUF_LIST="BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL" \
  CTS_CLUSTER_SIZE=20 \
  CTS_CLUSTER_DIAMETER=30 \
  PROJECT_SDC=$(abspath $(SDC))
CTS_ORFS = $(ORFS) SETUP_SLACK_MARGIN=$(CTS_REPAIR) $(CTS_SETTINGS)

$(KEY_DIR)/cts.key: $(KEY_DIR)/place.key FORCE
	$(call write_key,$(CTS_FILES),$(CTS_REPAIR) $(CTS_SETTINGS))

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(KEY_DIR)/cts.key | $(RESULTS)/3_place.odb
	$(CTS_ORFS) do-4_1_cts do-4_cts

# GLOBAL ROUTE
# Repair after global route aims at the routing margin. The stage report reads the congestion and
# the worst paths; detailed routing is worth starting only with no overflow.
GRT_FILES = flow/grt_report.tcl
ROUTE_SETTINGS = POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_report.tcl
ROUTE_ORFS = $(ORFS) SETUP_SLACK_MARGIN=$(ROUTE_REPAIR) $(ROUTE_SETTINGS)

$(KEY_DIR)/grt.key: $(KEY_DIR)/cts.key FORCE
	$(call write_key,$(GRT_FILES),$(ROUTE_REPAIR) $(ROUTE_SETTINGS))

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(KEY_DIR)/grt.key | $(RESULTS)/4_cts.odb
	$(ROUTE_ORFS) do-5_1_grt

# DETAILED ROUTE, FILL, FINAL VIEWS AND GDS
$(KEY_DIR)/route.key: $(KEY_DIR)/grt.key FORCE
	$(call write_key,/dev/null,$(ROUTE_REPAIR))

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(KEY_DIR)/route.key | $(RESULTS)/5_1_grt.odb
	$(ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO
# Timing misses left after detailed routing are mended by Vt swaps on the routed database, against
# extracted parasitics. The ECO reads the router's 5_3_fillcell.odb and its result replaces
# 5_route.odb, which the final stage reads.
ECO_SETTINGS = PROJECT_SDC=$(abspath $(SDC)) ECO_SETUP_TARGET=$(ROUTE_REPAIR) ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_SETUP_ROOM=30

ECO_FILES = flow/eco.tcl flow/eco_apply.tcl

$(KEY_DIR)/eco.key: $(KEY_DIR)/route.key FORCE
	$(call write_key,$(ECO_FILES),$(ECO_SETTINGS))

eco: $(RESULTS)/5_4_eco.odb

$(RESULTS)/5_4_eco.odb: $(KEY_DIR)/eco.key | $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(ECO_SETTINGS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply $(ECO_SETTINGS)
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(KEY_DIR)/eco.key | $(RESULTS)/5_4_eco.odb
	$(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds

# ROUTED PICTURE
FINAL_PICTURE := $(BUILD_DIR)/goldenrod_cfr_final.png

picture: $(RESULTS)/6_final.gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_picture.tcl RUN_LOG_NAME_STEM=final_picture \
	  PICTURE_DATABASE=$(RESULTS)/6_final.odb PLACE_PICTURE=$(FINAL_PICTURE)
	@echo "layout picture: $(FINAL_PICTURE)"

# HAND-OFF VIEWS AND FLOW RELEASE
SIGNOFF_CONFIG = signoff/goldenrod_cfr.toml
include flow/views.mk

# SIGN-OFF
# Every check of the machine's signoff on the final layout, in both modes and at both corners,
# then the project's own checks, which signoff does not make, then the adaptation-step ECO on
# that layout with its own sign-off and own checks. RECORD=--record renews runs/signoff.csv.
SIGNOFF_OUT = $(BUILD_DIR)/signoff/goldenrod_cfr
RECORD ?=

signoff: $(RESULTS)/6_final.gds picture views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(RECORD) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# OWN CHECKS
# Each exits non-zero on a miss that signoff/pending doesn't list; all run, then the worst counts.
OWN_CHECKS = four-state scan-shift stage-margins-place stage-margins-cts stage-margins-route \
  clock-report-cts clock-report-route slvt-share rc-correlation rc-fit own-checks-fail

own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; exit $$status

# Scan shift through every chain of both domains on the final netlist. A variant other than the
# release works in folders of its own.
OWN_SUFFIX = $(if $(filter base,$(FLOW_VARIANT)),,_$(FLOW_VARIANT))
scan-shift:
	python3 scripts/scan_shift_sim.py $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(BUILD_DIR)/scan_shift$(OWN_SUFFIX)

# Stage margins, clock tree figures and SLVT share, per stage and mode.
OWN_MODES = func shift
OWN_DB_place = $(RESULTS)/3_place.odb
OWN_DB_cts = $(RESULTS)/4_cts.odb
OWN_DB_route = $(RESULTS)/6_final.odb
own_check = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1)_$(2)_$(3) \
  CHECK_STAGE=$(2) CHECK_MODE=$(3) CHECK_DATABASE=$(OWN_DB_$(2)) TECH_MK=$(TECH_DIR)/tech.mk

stage-margins-%:
	@status=0; for mode in $(OWN_MODES); do \
	  $(call own_check,stage_margins,$*,$$mode) || status=1; \
	done; exit $$status

clock-report-%: $(VIEWS_KIT)
	@status=0; for mode in $(OWN_MODES); do \
	  $(call own_check,clock_report,$*,$$mode) OWN_KIT=$(VIEWS_KIT) || status=1; \
	done; exit $$status

slvt-share:
	CHECK_DATABASE=$(RESULTS)/6_final.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/slvt_share.tcl

# Global-route estimate against extraction on the 500 worst setup paths, and the per-layer fit
# of the set-up's R and C to the extraction (written to rc_fit.txt, not applied).
RC_SETTINGS = GRT_ODB=$(RESULTS)/5_1_grt.odb FINAL_ODB=$(RESULTS)/6_final.odb RC_SWAPS=$(RESULTS)/5_4_eco_swaps.txt \
  FINAL_SPEF=$(RESULTS)/6_final.spef RC_LAYERS=$(TECH_DIR)/rc.tcl RC_WORK=$(BUILD_DIR)/rc_correlation$(OWN_SUFFIX)

rc-correlation:
	$(RC_SETTINGS) python3 scripts/rc_correlation.py --threads $(NUM_CORES)

rc-fit:
	$(RC_SETTINGS) python3 scripts/rc_fit.py

# Bad inputs of the checks that need no layout; make test runs them. Each must fail, and for the
# reason it was made for.
comma := ,
OWN_FAIL_DIR = $(BUILD_DIR)/own_checks
expect_fail = ! $(1) 2>&1 | tee $(OWN_FAIL_DIR)/$(2).log && grep -q '$(3)' $(OWN_FAIL_DIR)/$(2).log

RC_CASES = tests/cases/rc_correlation
own-checks-fail-cases:
	mkdir -p $(OWN_FAIL_DIR)
	$(call expect_fail,python3 scripts/rc_correlation.py --pending /dev/null --tables $(RC_CASES)/grt_paths.tsv $(RC_CASES)/rcx_paths.tsv,rc_paths,^FAIL  worst arrival error 11.98%)
	$(call expect_fail,python3 scripts/rc_correlation.py --pending /dev/null --tables $(RC_CASES)/data_path_grt.tsv $(RC_CASES)/data_path_rcx.tsv,rc_data_path,^FAIL  worst data-path error 11.11%)
	$(call expect_fail,python3 scripts/rc_correlation.py --tables $(RC_CASES)/truncated_grt_paths.tsv $(RC_CASES)/rcx_paths.tsv,rc_truncated,declares 7 rows)
	$(call expect_fail,python3 scripts/rc_fit.py --pending /dev/null --min-nets 20 --out $(OWN_FAIL_DIR)/rc_cases --table $(RC_CASES)/fit_nets.tsv --setup $(RC_CASES)/fit_setup.tcl,rc_fit,^FAIL  M2 (31.2% of the length))
	$(call expect_fail,python3 scripts/rc_fit.py --min-nets 20 --out $(OWN_FAIL_DIR)/rc_cases --table $(RC_CASES)/fit_nets_mangled.tsv --setup $(RC_CASES)/fit_setup.tcl,rc_fit_mangled,17 fields$(comma) 20 expected)
	$(call expect_fail,WORK=$(OWN_FAIL_DIR)/four_state scripts/four_state_sim.sh --break status,four_state_break,^FOUR-STATE FAIL (break status))

# Each bad input must fail, and for the reason it was made for. They read an empty pending list,
# since a miss that the run lists as open would otherwise print OPEN and not fail.
own-checks-fail: own-checks-fail-cases $(VIEWS_KIT)
	mkdir -p $(OWN_FAIL_DIR)
	$(call expect_fail,$(call own_check,stage_margins,place,func) TECH_MK=$(CURDIR)/tests/cases/own_checks/margins_impossible.mk PENDING_FILE=/dev/null RUN_LOG_NAME_STEM=bad_margins_impossible,margins_impossible,^FAIL  place func slow hold)
	$(call expect_fail,$(call own_check,stage_margins,route,func) TECH_MK=$(CURDIR)/tests/cases/own_checks/margins_unreadable.mk PENDING_FILE=/dev/null RUN_LOG_NAME_STEM=bad_margins_unreadable,margins_unreadable,^FAIL  no numeric ROUTE_SETUP_MARGIN)
	IN_DB=$(OWN_DB_cts) OUT_DB=$(OWN_FAIL_DIR)/slvt_heavy.odb openroad -exit -no_init -threads $(NUM_CORES) tests/cases/own_checks/slvt_swap.tcl
	$(call expect_fail,CHECK_STAGE=cts CHECK_DATABASE=$(OWN_FAIL_DIR)/slvt_heavy.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/slvt_share.tcl,slvt_heavy,^FAIL  cts SLVT share)
	$(call expect_fail,$(call own_check,clock_report,cts,func) OWN_KIT=$(VIEWS_KIT) CHECK_SDC=$(CURDIR)/tests/cases/own_checks/func_clock_slew_20ps.sdc PENDING_FILE=/dev/null RUN_LOG_NAME_STEM=bad_clock_slew_20ps,clock_slew_20ps,^FAIL  func clk_mod slow tree slew)
	for buffer in root leaf; do \
	  IN_DB=$(OWN_DB_cts) OUT_DB=$(OWN_FAIL_DIR)/clock_slow_$$buffer.odb SLOW_BUFFER=$$buffer \
	    openroad -exit -no_init -threads $(NUM_CORES) tests/cases/own_checks/clock_slow_buffer.tcl; \
	done
	$(call expect_fail,$(call own_check,clock_report,cts,func) OWN_KIT=$(VIEWS_KIT) CHECK_DATABASE=$(OWN_FAIL_DIR)/clock_slow_root.odb PENDING_FILE=/dev/null RUN_LOG_NAME_STEM=bad_clock_slow_root,clock_slow_root,^FAIL  func clk_mod slow insertion)
	$(call expect_fail,$(call own_check,clock_report,cts,func) OWN_KIT=$(VIEWS_KIT) CHECK_DATABASE=$(OWN_FAIL_DIR)/clock_slow_leaf.odb PENDING_FILE=/dev/null RUN_LOG_NAME_STEM=bad_clock_slow_leaf,clock_slow_leaf,^FAIL  func clk_mod slow skew)
	$(call expect_fail,$(call own_check,clock_report,cts,func) OWN_KIT=$(VIEWS_KIT) CHECK_DATABASE=$(OWN_DB_place) PENDING_FILE=/dev/null RUN_LOG_NAME_STEM=bad_clock_no_tree,clock_no_tree,^FAIL  func clk_mod: no buffer)
	! python3 scripts/scan_shift_sim.py $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(OWN_FAIL_DIR)/scan_shift --break swap
	$(call expect_fail,$(RC_SETTINGS) python3 scripts/rc_correlation.py --threads $(NUM_CORES) --pending /dev/null --out $(OWN_FAIL_DIR)/rc_swaps --swaps $(RC_CASES)/swaps_unknown_cell.txt,rc_swaps,which the global-route database does not hold)

# FEED POINTS
# Prints the [power.sources] table of the sign-off configuration from the floorplan's grid.
feed-points: $(RESULTS)/2_floorplan.odb
	GRID_ODB=$(RESULTS)/2_floorplan.odb openroad -exit -no_init scripts/feed_points.tcl

# REFERENCE MODEL
model:
	python3 model/gen_cases.py --out tests/cases

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --out tests/cases --check

# TESTS
# The README names this target as the project's test command, and .ci/run calls it.

test: model-check
	$(MAKE) --no-print-directory four-state own-checks-fail-cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out $(BUILD_DIR)/signoff/test
	$(MAKE) --no-print-directory ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) \
	  --out $(BUILD_DIR)/signoff/early
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb openroad -exit -no_init -threads $(NUM_CORES) \
	  scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory eco-test eco-faults eco-cones-cases eco-route-figures-cases \
	  eco-merge-timing-fail eco-fold-length eco-fold-length-fail
	@echo "test: PASS"

# Four-state reset check of the RTL in Icarus: no control output unknown after any reset.
four-state:
	WORK=$(BUILD_DIR)/four_state scripts/four_state_sim.sh

# ECO: ADAPTATION STEP
# The change is eco/adaptation_step.patch, applied to a fresh copy of the frozen sources under
# build/eco/src, so the frozen design and make signoff stay as they were. The patch is
# generated, never edited by hand: copy build/eco/src after make eco-sources, change the copy,
# then make eco-patch ECO_TREE=that-copy, which diffs it against the frozen files. Work in a copy,
# since every eco target below makes build/eco/src afresh.
ECO_PATCH = eco/adaptation_step.patch
ECO_COPIED = rtl model tb sim tests/cases
ECO_SRC = $(BUILD)/eco/src
ECO_TREE ?= $(ECO_SRC)
ECO_CONFIG = signoff/goldenrod_cfr_step.toml

eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb sim $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	rm -rf $(ECO_SRC)/model/__pycache__
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 eco/eco_design.py design.json $(ECO_SRC) > $(ECO_SRC)/design.json.new
	mv $(ECO_SRC)/design.json.new $(ECO_SRC)/design.json

eco-patch:
	rm -rf $(BUILD_DIR)/eco/diff
	mkdir -p $(BUILD_DIR)/eco/diff
	ln -s $(CURDIR) $(BUILD_DIR)/eco/diff/a
	ln -s $(abspath $(ECO_TREE)) $(BUILD_DIR)/eco/diff/b
	cd $(BUILD_DIR)/eco/diff && for dir in $(ECO_COPIED); do \
	  diff -ruN -x __pycache__ -x '*.pyc' a/$$dir b/$$dir || [ $$? -eq 1 ]; \
	done | sed -E 's/^((---|\+\+\+) [^\t]+)\t.*/\1/' > $(CURDIR)/$(ECO_PATCH)
	@wc -l $(ECO_PATCH)

# The patched model must give every committed case bit for bit from the frozen generator (its
# runs never set a step), the patched generator must give the patched cases, and each patched
# case must keep its committed part.
ECO_K0 = $(BUILD_DIR)/eco/k0

eco-model: eco-sources
	python3 $(ECO_SRC)/model/test_model.py
	rm -rf $(ECO_K0)
	mkdir -p $(ECO_K0)/model $(ECO_K0)/rtl
	cp model/gen_cases.py model/cfr_schedule.py $(ECO_K0)/model/
	cp $(ECO_SRC)/model/cfr_model.py $(ECO_K0)/model/
	cp rtl/cfr_pkg.sv $(ECO_K0)/rtl/
	python3 $(ECO_K0)/model/gen_cases.py --out tests/cases --check
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases --check
	python3 eco/case_prefix.py tests/cases $(ECO_SRC)/tests/cases

# Bad inputs of the step stretches: each RTL fault in eco/faults must fail its bench run, the
# committed cases taken as the patched ones must fail the check that the committed part stands,
# and fold_flag, which has no fold at k = 1, must fail a demand for one.
ECO_FAULT_RUNS = literal_16bit:fold_flag step_zero_rounds:workload step_at_fold:one_context \
  blend_empty_lanes:one_context blend_carry_in:one_context blend_repeats:one_context
ECO_FAULT_DIR = $(BUILD)/eco/fault

eco-faults: eco-sources
	mkdir -p $(OWN_FAIL_DIR)
	$(call expect_fail,python3 eco/case_prefix.py $(ECO_SRC)/tests/cases tests/cases,eco_case_prefix,^FAIL  one_context: exp.hex differs)
	$(call expect_fail,python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases --check --only fold_flag --step-case 'fold_flag=k1 moves',eco_step_case,no symbol reads a fold write of: k1 moves)
	@status=0; for entry in $(ECO_FAULT_RUNS); do \
	  fault=$${entry%%:*}; run=$${entry#*:}; tree=$(ECO_FAULT_DIR)/$$fault; \
	  rm -rf $$tree; mkdir -p $$tree; cp -r $(ECO_SRC)/. $$tree/; \
	  patch -p1 -s --fuzz=0 -d $$tree < eco/faults/$$fault.patch || exit 1; \
	  python3 eco/eco_design.py design.json $$tree > $$tree/design.json; \
	  sed 's#^design = .*#design = "'$$tree'/design.json"#' $(ECO_CONFIG) > $$tree/step.toml; \
	  signoff run $$tree/step.toml --only bench -j $(NUM_CORES) --out $(BUILD_DIR)/signoff/eco_fault_$$fault > /dev/null || true; \
	  python3 eco/fault_verdict.py $(BUILD_DIR)/signoff/eco_fault_$$fault/report.json $$fault test=$$run || status=1; \
	done; exit $$status

# Merge-stage timing of the blend: the forms proved equal and mapped alone, then the whole patched
# design through the project's synthesis. The bad inputs are a literal form with a 17-bit rounding
# add, a carry-save form that differs from the patch, a one-chain form whose rounding bit moves c
# when f = c, and a netlist with no merge stage.
ECO_BLEND_VARIANT = eco_blend
ECO_BLEND_RESULTS = $(WORK_DIR)/results/asap7/goldenrod_cfr/$(ECO_BLEND_VARIANT)
ECO_MERGE_FAIL = $(OWN_FAIL_DIR)/merge_timing

eco-merge-timing: eco-sources
	eco/merge_timing/run.sh
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_BLEND_VARIANT) \
	  RTL="$$(echo $(ECO_SRC)/rtl/cfr_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v /cfr_pkg.sv))" \
	  $(ECO_BLEND_RESULTS)/1_synth.odb
	eco/merge_timing/netlist.sh $(ECO_BLEND_RESULTS)

eco-merge-timing-fail:
	rm -rf $(ECO_MERGE_FAIL)
	mkdir -p $(ECO_MERGE_FAIL)/no_merge_stage
	for bad in literal_17bit carry_in_zero rounding_bit; do \
	  mkdir -p $(ECO_MERGE_FAIL)/$$bad; cp eco/merge_timing/merge_stage.sv $(ECO_MERGE_FAIL)/$$bad/; \
	  patch -s --fuzz=0 -d $(ECO_MERGE_FAIL)/$$bad < eco/merge_timing/$$bad.patch || exit 1; \
	done
	$(call expect_fail,SOURCE=$(ECO_MERGE_FAIL)/literal_17bit/merge_stage.sv WORK=$(ECO_MERGE_FAIL)/literal_17bit eco/merge_timing/run.sh,merge_literal_17bit,^FAIL  form 2 differs from the one-chain form)
	$(call expect_fail,SOURCE=$(ECO_MERGE_FAIL)/carry_in_zero/merge_stage.sv WORK=$(ECO_MERGE_FAIL)/carry_in_zero eco/merge_timing/run.sh,merge_carry_in_zero,is not the blend of eco/adaptation_step.patch)
	$(call expect_fail,SOURCE=$(ECO_MERGE_FAIL)/rounding_bit/merge_stage.sv WORK=$(ECO_MERGE_FAIL)/rounding_bit eco/merge_timing/run.sh,merge_rounding_bit,^FAIL  form 1 changes c when f = c)
	: > $(ECO_MERGE_FAIL)/no_merge_stage/1_2_yosys.v
	: > $(ECO_MERGE_FAIL)/no_merge_stage/1_synth.sdc
	$(call expect_fail,WORK=$(ECO_MERGE_FAIL) eco/merge_timing/netlist.sh $(ECO_MERGE_FAIL)/no_merge_stage,merge_no_stage,^FAIL  no_merge_stage: no merge-stage path)
	@echo "eco-merge-timing-fail: PASS"

# Fold length and blend order on the patched tree, from a probe bound into the bench's build. The
# bad input keeps the blend pending until its shadow write is taken.
ECO_FOLD_LENGTH_FAIL = $(OWN_FAIL_DIR)/fold_length

eco-fold-length: eco-sources
	NUM_CORES=$(NUM_CORES) eco/fold_length/run.sh

eco-fold-length-fail: eco-sources
	rm -rf $(ECO_FOLD_LENGTH_FAIL)
	mkdir -p $(ECO_FOLD_LENGTH_FAIL)
	cp -r $(ECO_SRC) $(ECO_FOLD_LENGTH_FAIL)/tree
	patch -p1 -s --fuzz=0 -d $(ECO_FOLD_LENGTH_FAIL)/tree < eco/fold_length/blend_held.patch
	python3 eco/eco_design.py design.json $(ECO_FOLD_LENGTH_FAIL)/tree > $(ECO_FOLD_LENGTH_FAIL)/tree/design.json
	$(call expect_fail,NUM_CORES=$(NUM_CORES) TREE=$(ECO_FOLD_LENGTH_FAIL)/tree WORK=$(ECO_FOLD_LENGTH_FAIL)/work RUNS=one_context eco/fold_length/run.sh,fold_length_blend_held,^FAIL  one_context: a shadow write was taken while its blend was pending)
	@echo "eco-fold-length-fail: PASS"

eco-test: eco-model
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out $(BUILD_DIR)/signoff/step_test
	@echo "eco-test: PASS"

# ECO SYNTHESIS
# The patched RTL goes through the release's own synthesis under a variant of its own, and its
# netlist is copied to build/eco/synth only when its content changes. The synthesis stage key
# hashes the patched sources, so an unchanged patch is not synthesized again.
ECO_SYNTH_VARIANT = step_synth
ECO_SYNTH = $(BUILD_DIR)/eco/synth/1_2_yosys.v

eco-synth: eco-sources
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_SYNTH_VARIANT) \
	  RTL="$$(echo $(ECO_SRC)/rtl/cfr_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v /cfr_pkg.sv))" \
	  $(WORK_DIR)/results/asap7/goldenrod_cfr/$(ECO_SYNTH_VARIANT)/1_synth.odb
	@mkdir -p $(dir $(ECO_SYNTH))
	@cmp -s $(WORK_DIR)/results/asap7/goldenrod_cfr/$(ECO_SYNTH_VARIANT)/1_2_yosys.v $(ECO_SYNTH) || \
	  cp $(WORK_DIR)/results/asap7/goldenrod_cfr/$(ECO_SYNTH_VARIANT)/1_2_yosys.v $(ECO_SYNTH)
	@grep -c _reg $(ECO_SYNTH) | sed 's/^/eco-synth: lines naming a register: /'

# ECO LAYOUT
# The patch is cut from the two syntheses (flow/eco_cones.py) and made on the release's routed
# database by flow/eco_step.tcl, whose result stands in for 5_route.odb of the step variant. The
# release's own final stage then fills, extracts and writes the views from it. The release must
# be built first (make final), since this stage never starts its flow. No target here may share
# a name with the release's stage rules, which the step variant would otherwise take over.
ECO_VARIANT = step
ECO_RELEASE = base
ECO_RELEASE_RESULTS = $(WORK_DIR)/results/asap7/goldenrod_cfr/$(ECO_RELEASE)
ECO_RESULTS = $(WORK_DIR)/results/asap7/goldenrod_cfr/$(ECO_VARIANT)
ECO_RECORD = $(BUILD_DIR)/eco/$(ECO_VARIANT)
ECO_PLAN = $(ECO_RECORD)/patch.txt
ECO_MACROS = fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x28
ECO_MACRO_LEFS = $(foreach master,$(ECO_MACROS),$(PLATFORM_DIR)/lef/$(master).lef)
ECO_LIBERTY = $(wildcard $(foreach vt,L R SL,$(foreach group,AO OA INVBUF SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_*.lib.gz)))
ECO_STEP_FILES = flow/eco_cones.py flow/eco_step.tcl flow/grt_figures.tcl flow/eco_route.tcl $(ECO_SYNTH) \
  $(ECO_RELEASE_RESULTS)/1_2_yosys.v $(ECO_RELEASE_RESULTS)/6_final.odb $(ECO_RELEASE_RESULTS)/scan_chains.txt
ECO_STEP_SETTINGS = ECO_PLAN=$(ECO_PLAN) ECO_RELEASE_VARIANT=$(ECO_RELEASE) ECO_RECORD_DIR=$(ECO_RECORD) \
  PROJECT_SDC=$(abspath $(SDC)) ECO_SETUP_MARGIN=$(ROUTE_REPAIR) ECO_HOLD_MARGIN=$(HOLD_REPAIR)
# The step's global route: flow/eco_step.tcl writes its figures here, and eco_overflow reads the
# total overflow back (empty when the file has no such figure).
ECO_ROUTE_FIGURES = $(ECO_RECORD)/global_route.txt
ECO_ROUTED = $(ECO_RESULTS)/5_5_eco_step.odb
eco_overflow = $$(awk '$$1 == "overflow" && $$2 ~ /^[0-9]+$$/ { print $$2 }' $(ECO_ROUTE_FIGURES) 2>/dev/null)

eco-step: eco-synth
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) eco-layout

$(KEY_DIR)/eco_step.key: FORCE
	$(call write_key,$(ECO_STEP_FILES),$(ECO_STEP_SETTINGS))

# The step ends in one of two states, and eco_step.done marks either: routed (5_5_eco_step.odb),
# or stopped after a global route that left overflow, since detailed routing is started only with
# none. A crash, or a route whose overflow can't be read, fails the stage.
eco-step-route: eco-synth
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) $(ECO_RESULTS)/eco_step.done

$(ECO_RESULTS)/eco_step.done: $(KEY_DIR)/eco_step.key
	@test "$(FLOW_VARIANT)" = "$(ECO_VARIANT)" || { echo "eco-step: run through make eco-step"; exit 1; }
	rm -f $(ECO_ROUTE_FIGURES) $(ECO_ROUTED)
	mkdir -p $(ECO_RECORD) $(ECO_RESULTS)
	python3 flow/eco_cones.py $(ECO_RELEASE_RESULTS)/1_2_yosys.v $(ECO_SYNTH) $(ECO_PLAN) \
	  --lef $(ECO_MACRO_LEFS) --liberty $(ECO_LIBERTY) --layout $(ECO_RELEASE_RESULTS)/6_final.v | tee $(ECO_RECORD)/cones.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_step.tcl RUN_LOG_NAME_STEM=5_5_eco_step $(ECO_STEP_SETTINGS)
	@overflow=$(eco_overflow); \
	if [ -z "$$overflow" ]; then echo "eco-step: FAIL no overflow figure in $(ECO_ROUTE_FIGURES)"; exit 1; fi; \
	if [ "$$overflow" != 0 ]; then \
	  echo "eco-step: global route left a total overflow of $$overflow; no detailed route"; \
	else \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route ECO_RECORD_DIR=$(ECO_RECORD); \
	  test -f $(ECO_ROUTED); \
	fi
	touch $@

$(ECO_RESULTS)/eco_final.done: $(ECO_RESULTS)/eco_step.done
	@test -f $(ECO_ROUTED) || { echo "eco-step: FAIL the ECO layout is not routed: its global route left a total overflow of $(eco_overflow) ($(ECO_ROUTE_FIGURES))"; exit 1; }
	cp $(ECO_ROUTED) $(ECO_RESULTS)/5_route.odb
	$(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	touch $@

eco-layout: $(ECO_RESULTS)/eco_final.done

# Small cases of the cone comparison: a cone whose gates differ but whose function does not is
# left alone, a changed one is cut, and a release register missing from the patched netlist fails.
ECO_CONE_CASES = tests/cases/eco_cones
eco_cones_case = python3 flow/eco_cones.py $(ECO_CONE_CASES)/released.v $(ECO_CONE_CASES)/$(1).v \
  $(OWN_FAIL_DIR)/eco_cones_$(1).txt --lef $(firstword $(ECO_MACRO_LEFS)) --liberty $(ECO_LIBERTY) \
  --layout $(ECO_CONE_CASES)/released.v

eco-cones-cases:
	mkdir -p $(OWN_FAIL_DIR)
	$(call eco_cones_case,patched) | tee $(OWN_FAIL_DIR)/eco_cones_patched.log
	grep -q '^eco_cones: 1 changed endpoints, 0 new registers, 1 cells' $(OWN_FAIL_DIR)/eco_cones_patched.log
	grep -qx 'endpoint register sum_reg D' $(OWN_FAIL_DIR)/eco_cones_patched.txt
	$(call expect_fail,$(call eco_cones_case,register_gone),eco_cones_gone,^FAIL  2 endpoints of the release are gone)

# The step's global-route figures, read back from hand-written reports: a congested route and the
# last of two reports are read, and a Total row cut short or a missing wirelength fails.
GRT_CASES = tests/cases/grt_figures

eco-route-figures-cases:
	mkdir -p $(OWN_FAIL_DIR)
	tclsh flow/grt_figures.tcl $(GRT_CASES)/congested.txt | tee $(OWN_FAIL_DIR)/grt_congested.log
	grep -qx 'overflow 484' $(OWN_FAIL_DIR)/grt_congested.log
	grep -qx 'wire_um 1435' $(OWN_FAIL_DIR)/grt_congested.log
	tclsh flow/grt_figures.tcl $(GRT_CASES)/two_reports.txt | tee $(OWN_FAIL_DIR)/grt_two_reports.log
	grep -qx 'overflow 0' $(OWN_FAIL_DIR)/grt_two_reports.log
	grep -qx 'wire_um 1211' $(OWN_FAIL_DIR)/grt_two_reports.log
	$(call expect_fail,tclsh flow/grt_figures.tcl $(GRT_CASES)/short_total.txt,grt_short_total,^FAIL .* no Total row)
	$(call expect_fail,tclsh flow/grt_figures.tcl $(GRT_CASES)/no_wirelength.txt,grt_no_wirelength,^FAIL .* no total wirelength)
	@echo "eco-route-figures-cases: PASS"

# The [frozen] except list of the ECO's sign-off configuration: the released cells that the ECO
# step removed, by name in the release's database, so it is made again for each release.
eco-frozen-except:
	@awk '!/^#/ && NF { names = names (names ? ", " : "") "\"" $$1 "\"" } END { print "except = [" names "]" }' \
	  $(ECO_RECORD)/cells_removed.txt | fold -s -w 100

# ECO RECORD AND SIGN-OFF
# The step variant is judged by its own sign-off configuration and by the own checks that apply to
# a routed database: there is no global-route database of the whole step layout, so the
# global-route correlation is left to the release. The views go to a folder of their own.
ECO_SIGNOFF_OUT = $(BUILD_DIR)/signoff/goldenrod_cfr_step
ECO_PICTURE = $(BUILD_DIR)/goldenrod_cfr_step.png
ECO_VIEWS = $(BUILD_DIR)/views_step
ECO_OWN_CHECKS = scan-shift stage-margins-route clock-report-route slvt-share rc-fit eco-floorplan
eco_make = $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) VIEWS_DIR=$(ECO_VIEWS) SIGNOFF_CONFIG=$(ECO_CONFIG)
eco_timing = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_step_timing.tcl RUN_LOG_NAME_STEM=eco_timing_$(1) \
  TIMING_DATABASE=../$(2)/6_final.odb TIMING_SDC=../$(2)/6_final.sdc \
  TIMING_SPEF=$(WORK_DIR)/results/asap7/goldenrod_cfr/$(2)/6_final.spef TIMING_LABEL=$(2) \
  TIMING_REPORT=$(ECO_RECORD)/timing_$(1).txt ECO_PLAN=$(ECO_PLAN) PROJECT_SDC=$(abspath $(SDC))

eco-record: $(ECO_RESULTS)/eco_final.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_picture.tcl RUN_LOG_NAME_STEM=eco_picture \
	  PICTURE_DATABASE=$(ECO_RESULTS)/6_final.odb PLACE_PICTURE=$(ECO_PICTURE) ECO_CELLS=$(ECO_RECORD)/cells_added.txt
	$(call eco_timing,before,$(ECO_RELEASE))
	$(call eco_timing,after,$(ECO_VARIANT))
	@tail -n 4 $(ECO_RECORD)/timing_before.txt $(ECO_RECORD)/timing_after.txt
	@echo "layout picture: $(ECO_PICTURE)"

# The floorplan is the release's, so the ECO layout is checked against the release's floorplan
# database for outline, macros, keep-outs, pins and scan chains.
eco-floorplan:
	PLACED_ODB=$(ECO_RESULTS)/6_final.odb FLOORPLAN_ODB=$(ECO_RELEASE_RESULTS)/2_floorplan.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Without a routed ECO layout (the step stopped at global route), each own check still runs and
# fails for want of it; such a failure is open while signoff/pending lists eco_route, a row that
# must go once the layout is routed.
eco-own-checks:
	@status=0; listed=0; grep -q '^eco_route[[:space:]]' signoff/pending && listed=1; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(eco_make) $$check && continue; \
	  if [ ! -f $(ECO_ROUTED) ] && [ $$listed = 1 ]; then \
	    echo "own check $$check on $(ECO_VARIANT): OPEN no routed ECO layout (listed in signoff/pending as eco_route)"; \
	  else \
	    echo "own check $$check on $(ECO_VARIANT): FAIL"; status=1; \
	  fi; \
	done; \
	if [ -f $(ECO_ROUTED) ] && [ $$listed = 1 ]; then \
	  echo "eco-own-checks: FAIL signoff/pending lists eco_route, but the ECO layout is routed"; status=1; \
	fi; \
	exit $$status

# The ECO's sign-off runs whether or not the step routed. Without a routed layout, its record,
# picture and views are not made, and the checks of the layout fail for want of it.
eco-signoff: eco-synth
	$(MAKE) --no-print-directory eco-step-route
	@status=0; \
	if [ -f $(ECO_ROUTED) ]; then \
	  { $(MAKE) --no-print-directory eco-step && $(eco_make) eco-record views; } || status=1; \
	else \
	  echo "eco-signoff: the ECO layout is not routed: its global route left a total overflow of $(eco_overflow) ($(ECO_ROUTE_FIGURES)); no record, picture or views"; \
	fi; \
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Any ORFS target with the project's settings, for work on one step (make orfs-do-2_4_floorplan_pdn).
orfs-%:
	$(PLACE_ORFS) $*

clean:
	rm -rf $(WORK_DIR) $(BUILD_DIR)/keys $(TECH_DIR) $(PICTURE)


FORCE:
