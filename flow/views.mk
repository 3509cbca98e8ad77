# HAND-OFF VIEWS
# Each corner has a session of its own, since with several corners loaded a fast view takes the
# slow clock-to-output and hides hold misses at the top.
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CORNERS = SS FF
VIEWS_MODES = func shift
VIEWS_ODB = $(RESULTS)/6_final.odb
VIEWS_GDS = $(RESULTS)/6_final.gds
VIEWS_KIT = $(VIEWS_WORK)/kit.tcl
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = openroad -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/goldenrod_cfr_$(corner)_$(mode).lib))
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/goldenrod_cfr_$(corner).spef)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/goldenrod_cfr_$(mode).sdc)
VIEWS_LAYOUT = $(VIEWS_DIR)/goldenrod_cfr.lef $(VIEWS_DIR)/goldenrod_cfr.v $(VIEWS_DIR)/goldenrod_cfr.pg.v

# A log fails on a non-zero exit and on any error line, warnings aside.
views_logged = $(1) 2>&1 | tee $(2) | grep '^views:'; ! grep -E '^\[ERROR|^Error' $(2)

.PHONY: views views-fail

views: $(VIEWS_WORK)/readback.txt
	@cat $<
	@echo "views: $(VIEWS_DIR)"

# KIT FILES
# The libraries, rules and technology LEF exactly as the flow's corners list them, with the SEQ
# libraries replaced by copies that time clock-gated registers in shift mode, as sign-off does.
VIEWS_KIT_VARS = WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS RCX_RULES TECH_LEF

$(VIEWS_KIT): flow/views_kit.tcl FORCE
	@mkdir -p $(@D)
	@$(ORFS) $(addprefix print-,$(VIEWS_KIT_VARS)) > $(VIEWS_WORK)/kit_vars.txt
	@tclsh flow/views_kit.tcl $(VIEWS_WORK)/kit_vars.txt $(VIEWS_WORK)/liberty $@.new | tee $(VIEWS_WORK)/kit.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS
# The final stage's GDS is not a prerequisite, since its rule would start the flow's stages. The
# copy is refreshed whenever its content differs.
$(VIEWS_DIR)/goldenrod_cfr.gds: FORCE
	@mkdir -p $(@D)
	@cmp -s $(VIEWS_GDS) $@ || cp $(VIEWS_GDS) $@

# ABSTRACT AND NETLISTS
$(VIEWS_WORK)/sources.txt: $(SIGNOFF_CONFIG) flow/views_sources.py
	@mkdir -p $(@D)
	python3 flow/views_sources.py $(SIGNOFF_CONFIG) $@

$(VIEWS_LAYOUT) &: $(VIEWS_ODB) $(VIEWS_WORK)/sources.txt flow/views_layout.tcl
	@mkdir -p $(@D)
	$(call views_logged,VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	  VIEWS_SOURCES=$(VIEWS_WORK)/sources.txt $(VIEWS_OPENROAD) flow/views_layout.tcl,$(VIEWS_WORK)/layout.log)

# PARASITICS
$(VIEWS_DIR)/goldenrod_cfr_%.spef: $(VIEWS_ODB) $(VIEWS_KIT) $(TECH_DIR)/rc.tcl flow/views_extract.tcl
	@mkdir -p $(VIEWS_WORK)
	$(call views_logged,VIEWS_CORNER=$* VIEWS_KIT=$(VIEWS_KIT) VIEWS_ODB=$(VIEWS_ODB) VIEWS_RC=$(TECH_DIR)/rc.tcl \
	  VIEWS_SPEF=$@ $(VIEWS_OPENROAD) flow/views_extract.tcl,$(VIEWS_WORK)/extract_$*.log)

# CONSTRAINTS AND TIMING MODELS
# One session for each corner and mode, since a mode's SDC can't be replaced within a session (an
# input delay with a reference pin can't be unset). The mode's SDC is first read as sign-off reads
# it and written out, and the model is then made from that written SDC without its drivers.
define views_corner_mode_rules
$(VIEWS_WORK)/$(2)_$(1).sdc: $(VIEWS_DIR)/goldenrod_cfr_$(1).spef constraints/$(2).sdc $(VIEWS_KIT) flow/views_sdc.tcl
	$$(call views_logged,VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_KIT=$(VIEWS_KIT) VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS_DIR)/goldenrod_cfr_$(1).spef VIEWS_SDC=constraints/$(2).sdc VIEWS_SDC_OUT=$$@ \
	  $(VIEWS_OPENROAD) flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_$(1)_$(2).log)

$(VIEWS_DIR)/goldenrod_cfr_$(1)_$(2).lib: $(VIEWS_WORK)/$(2)_$(1).sdc flow/views_model.tcl
	$$(call views_logged,VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_KIT=$(VIEWS_KIT) VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS_DIR)/goldenrod_cfr_$(1).spef VIEWS_SDC=$(VIEWS_WORK)/$(2)_$(1).sdc \
	  VIEWS_WORK=$(VIEWS_WORK) VIEWS_LIB=$$@ $(VIEWS_OPENROAD) flow/views_model.tcl,$(VIEWS_WORK)/model_$(1)_$(2).log)
endef
$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_corner_mode_rules,$(corner),$(mode)))))

# Each corner picks its own reference pins for the port budgets. The slow corner's SDC is handed
# off, and the make output says whether the fast one differs.
$(VIEWS_DIR)/goldenrod_cfr_%.sdc: $(VIEWS_WORK)/%_SS.sdc $(VIEWS_WORK)/%_FF.sdc
	@if cmp -s $^; then \
	  echo "views: $* SDC alike from the SS and FF sessions"; \
	else \
	  echo "views: $* SDC from the SS session; the FF session's differs in $$(diff $^ | grep -c '^<') lines"; \
	fi | tee $(VIEWS_WORK)/compare_$*.log
	cp $< $@

# READ-BACK
# LEF and Liberty by OpenROAD; the netlists with each corner's SPEF and each mode's SDC by OpenSTA,
# whose worst slacks must equal those of the session that wrote the SDC. Both handed-off SDCs are
# read at SS, and the fast SPEF with the FF session's own SDC.
$(VIEWS_WORK)/ports.txt: $(VIEWS_LAYOUT)
	sed -n 's/^pin //p' $(VIEWS_WORK)/goldenrod_cfr.lef.expect | grep -vx 'VDD\|VSS' > $@

views_sta_check = $(call views_logged,VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_KIT=$(VIEWS_KIT) \
  VIEWS_NETLIST=$(VIEWS_DIR)/$(3) VIEWS_SPEF=$(VIEWS_DIR)/goldenrod_cfr_$(1).spef VIEWS_SDC=$(4) \
  VIEWS_SLACK=$(VIEWS_WORK)/$(2)_$(1)_slack.txt sta -no_init -exit -threads $(VIEWS_THREADS) flow/views_sta_check.tcl,$(VIEWS_WORK)/check_sta_$(1)_$(2).log)

$(VIEWS_WORK)/readback.txt: $(VIEWS_DIR)/goldenrod_cfr.gds $(VIEWS_LAYOUT) $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS) \
  $(VIEWS_WORK)/ports.txt flow/views_lef_check.tcl flow/views_lib_check.tcl flow/views_sta_check.tcl
	cmp $(VIEWS_GDS) $(VIEWS_DIR)/goldenrod_cfr.gds
	$(call views_logged,VIEWS_KIT=$(VIEWS_KIT) VIEWS_LEF=$(VIEWS_DIR)/goldenrod_cfr.lef \
	  VIEWS_EXPECT=$(VIEWS_WORK)/goldenrod_cfr.lef.expect $(VIEWS_OPENROAD) flow/views_lef_check.tcl,$(VIEWS_WORK)/check_lef.log)
	$(call views_logged,VIEWS_LIBS="$(VIEWS_LIBS)" VIEWS_PORTS=$(VIEWS_WORK)/ports.txt \
	  $(VIEWS_OPENROAD) flow/views_lib_check.tcl,$(VIEWS_WORK)/check_lib.log)
	$(call views_sta_check,SS,func,goldenrod_cfr.v,$(VIEWS_DIR)/goldenrod_cfr_func.sdc)
	$(call views_sta_check,SS,shift,goldenrod_cfr.v,$(VIEWS_DIR)/goldenrod_cfr_shift.sdc)
	$(call views_sta_check,FF,func,goldenrod_cfr.pg.v,$(VIEWS_WORK)/func_FF.sdc)
	cd $(VIEWS_WORK) && cat kit.log layout.log extract_*.log sdc_*.log model_*.log compare_*.log check_*.log \
	  | grep '^views:' > $@

# BAD INPUTS
# Each must fail, and for the reason it was made for: a session that exits cleanly but prints an
# error line, a feed-point table that is not a list of points, a feed point off its strap, a LEF
# short of one supply pin or with an obstruction short of the die, a truncated timing model, and
# slacks that don't match the writing session.
VIEWS_FAIL_DIR = $(OWN_FAIL_DIR)/views

views-fail: views
	mkdir -p $(VIEWS_FAIL_DIR)
	! ( $(call views_logged,printf 'views: session ran\n[ERROR TST-0001] made-up error\n',$(VIEWS_FAIL_DIR)/error_line.log) )
	$(call expect_fail,python3 flow/views_sources.py tests/cases/views/sources_not_points.toml $(VIEWS_FAIL_DIR)/bad_sources.txt,views_sources_not_points,VSS entry .M9. is not \[layer)
	python3 flow/views_sources.py tests/cases/views/feed_off_strap.toml $(VIEWS_FAIL_DIR)/sources.txt
	$(call expect_fail,VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_FAIL_DIR) VIEWS_WORK=$(VIEWS_FAIL_DIR) VIEWS_SOURCES=$(VIEWS_FAIL_DIR)/sources.txt \
	  $(VIEWS_OPENROAD) flow/views_layout.tcl,views_feed_off_strap,feed point VDD (73.0800$(comma) 25.0000) is on no M9 wire)
	awk '/^  PIN VSS/ { in_pin = 1 } in_pin && /^    PORT/ && !dropped { skip = 1 } \
	  !skip { print } skip && /^    END/ { skip = 0; dropped = 1 }' $(VIEWS_DIR)/goldenrod_cfr.lef > $(VIEWS_FAIL_DIR)/goldenrod_cfr.lef
	$(call expect_fail,VIEWS_KIT=$(VIEWS_KIT) VIEWS_LEF=$(VIEWS_FAIL_DIR)/goldenrod_cfr.lef VIEWS_EXPECT=$(VIEWS_WORK)/goldenrod_cfr.lef.expect \
	  $(VIEWS_OPENROAD) flow/views_lef_check.tcl,views_lef_no_vss,23 supply pin shapes for 24 feed points)
	sed '0,/RECT  0 0 /s//RECT  0 0.133 /' $(VIEWS_DIR)/goldenrod_cfr.lef > $(VIEWS_FAIL_DIR)/goldenrod_cfr_short_obs.lef
	$(call expect_fail,VIEWS_KIT=$(VIEWS_KIT) VIEWS_LEF=$(VIEWS_FAIL_DIR)/goldenrod_cfr_short_obs.lef VIEWS_EXPECT=$(VIEWS_WORK)/goldenrod_cfr.lef.expect \
	  $(VIEWS_OPENROAD) flow/views_lef_check.tcl,views_lef_short_obs,obstruction on M1 does not cover the block)
	head -c 20000 $(VIEWS_DIR)/goldenrod_cfr_SS_func.lib > $(VIEWS_FAIL_DIR)/goldenrod_cfr_SS_func.lib
	$(call expect_fail,VIEWS_LIBS=$(VIEWS_FAIL_DIR)/goldenrod_cfr_SS_func.lib VIEWS_PORTS=$(VIEWS_WORK)/ports.txt \
	  $(VIEWS_OPENROAD) flow/views_lib_check.tcl,views_lib_truncated,goldenrod_cfr_SS_func.lib line [0-9]*$(comma) syntax error)
	$(call expect_fail,VIEWS_CORNER=SS VIEWS_MODE=func VIEWS_KIT=$(VIEWS_KIT) VIEWS_NETLIST=$(VIEWS_DIR)/goldenrod_cfr.v \
	  VIEWS_SPEF=$(VIEWS_DIR)/goldenrod_cfr_SS.spef VIEWS_SDC=$(VIEWS_DIR)/goldenrod_cfr_func.sdc \
	  VIEWS_SLACK=tests/cases/views/wrong_slack.txt sta -no_init -exit -threads $(VIEWS_THREADS) flow/views_sta_check.tcl,views_sta_slack,^views: sta FAIL func SS)
	@echo "views-fail: every bad input failed as meant"

# FLOW RELEASE
# The technology set-up, its generator and its note, with the checksum of every kit file the
# set-up was generated from. The kit itself stays out of the bundle.
RELEASE_DIR = $(BUILD_DIR)/flow_release
RELEASE_VERSION = 1.1

.PHONY: flow-release flow-release-fail

flow-release:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	tclsh flow/tech_setup.tcl $(PLATFORM_DIR) $(RELEASE_DIR)/setup $(VT)
	cmp $(RELEASE_DIR)/setup/tech.mk $(TECH_DIR)/tech.mk
	cmp $(RELEASE_DIR)/setup/rc.tcl $(TECH_DIR)/rc.tcl
	test -s $(RELEASE_DIR)/setup/kit_files.txt
	cp flow/tech_setup.tcl flow/rc_fit.tcl doc/flow_release.rst $(RELEASE_DIR)/
	sort $(RELEASE_DIR)/setup/kit_files.txt | xargs -d '\n' sha256sum > $(RELEASE_DIR)/kit.sha256
	{ echo "release $(RELEASE_VERSION)"; \
	  echo "platform $(PLATFORM_DIR)"; \
	  echo "vt $(VT)"; \
	  echo "generator $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow/tech_setup.tcl flow/rc_fit.tcl || echo ' with uncommitted changes')"; \
	} > $(RELEASE_DIR)/release.txt
	sha256sum --check --strict --quiet $(RELEASE_DIR)/kit.sha256
	@echo "flow-release: $(RELEASE_VERSION), $$(wc -l < $(RELEASE_DIR)/kit.sha256) kit files checksummed, $(RELEASE_DIR)"

# A manifest with one checksum changed stands for a kit that has moved.
flow-release-fail:
	mkdir -p $(OWN_FAIL_DIR)
	$(call expect_fail,sha256sum --check --strict tests/cases/flow_release/moved_kit.sha256,flow_release_moved,config.mk: FAILED)
