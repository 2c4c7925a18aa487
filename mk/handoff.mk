# Hand-off views of both levels for chip integration

.PHONY: handoff handoff-views handoff-gds handoff-lef handoff-lib handoff-netlists handoff-spef \
  handoff-sdc handoff-pins handoff-bumps handoff-timing handoff-flat handoff-divider handoff-check handoff-cases

HANDOFF_DIR ?= $(BUILD_ROOT)/handoff

# The views are taken from the final stages. A build whose stages are
# already final can be handed off without them by HANDOFF_STAGES= .
HANDOFF_STAGES ?= abstract-lane final-top

LANE_BUILD = $(BUILD_ROOT)/pcc_lane
TOP_BUILD = $(BUILD_ROOT)/pcc

# timing sessions of each level
HANDOFF_SESSIONS := $(foreach level,pcc_lane pcc,$(foreach mode,func shift,$(foreach corner,slow fast,$(level)/$(mode)_$(corner))))
HANDOFF_TIMING = $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_DIR)/timing/$(session).summary)

handoff: $(HANDOFF_STAGES)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-views && \
	echo "handoff: done in $$(( $$(date +%s) - start )) s, views in $(HANDOFF_DIR)"

# One router session at a time.
.NOTPARALLEL: handoff-views
handoff-views: handoff-gds handoff-lef handoff-lib handoff-netlists handoff-spef handoff-sdc \
  handoff-pins handoff-bumps handoff-timing handoff-flat handoff-divider
	$(MAKE) --no-print-directory handoff-check

# a router session on one level's final database
handoff_env = DESIGN=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) FLOW_DIR=flow/$(1) PLATFORM_DIR='$(PLATFORM_DIR)' \
  LEF_FILES='$(strip $(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS))'
corner_cell_libs = $(if $(filter fast,$(1)),$(call corner_libs,FF),$(SLOW_LIBS))
level_libs = $(strip $(call corner_cell_libs,$(2)) $($(1)_MACRO_LIBS) \
  $(if $($(1)_BLACKBOXES),$(BUILD_ROOT)/pcc_lane/pcc_lane_$(2).lib))

# GDS, as the final stages write them; the top's holds the lane's
handoff-gds:
	@$(call need_files,$(LANE_BUILD)/final.gds $(TOP_BUILD)/final.gds)
	@mkdir -p $(HANDOFF_DIR)/gds
	cp $(LANE_BUILD)/final.gds $(HANDOFF_DIR)/gds/pcc_lane.gds
	cp $(TOP_BUILD)/final.gds $(HANDOFF_DIR)/gds/pcc.gds

# LEF: the lane's from its abstract stage, the top's written here
handoff-lef: $(HANDOFF_DIR)/lef/pcc.lef
	@$(call need_files,$(LANE_BUILD)/pcc_lane.lef)
	cp $(LANE_BUILD)/pcc_lane.lef $(HANDOFF_DIR)/lef/pcc_lane.lef

# Liberty: the lane's at its three corners and its shift-mode view, from
# its abstract stage; the top's, functional, at the slow and fast corners,
# written with the top's LEF
handoff-lib: $(HANDOFF_DIR)/lef/pcc.lef
	@$(call need_files,$(foreach view,slow typical fast shift_slow,$(LANE_BUILD)/pcc_lane_$(view).lib))
	cp $(foreach view,slow typical fast shift_slow,$(LANE_BUILD)/pcc_lane_$(view).lib) $(HANDOFF_DIR)/lib/

$(HANDOFF_DIR)/lef/pcc.lef: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(LANE_BUILD)/pcc_lane_slow.lib \
  $(LANE_BUILD)/pcc_lane_fast.lib flow/handoff/abstract.tcl flow/common.tcl constraints/pcc.func.sdc constraints/common.sdc
	@mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/logs
	$(call handoff_env,pcc) SDC_FILE=constraints/pcc.func.sdc LIB_FILES='$(call level_libs,pcc,slow)' \
	  CORNER=slow HANDOFF_VIEW_DIR=$(HANDOFF_DIR)/lib HANDOFF_LEF=$@.new \
	  $(call pnr_run,flow/handoff/abstract.tcl,$(HANDOFF_DIR)/logs/abstract_pcc_slow.log) > /dev/null
	$(call handoff_env,pcc) SDC_FILE=constraints/pcc.func.sdc LIB_FILES='$(call level_libs,pcc,fast)' \
	  CORNER=fast HANDOFF_VIEW_DIR=$(HANDOFF_DIR)/lib \
	  $(call pnr_run,flow/handoff/abstract.tcl,$(HANDOFF_DIR)/logs/abstract_pcc_fast.log) > /dev/null
	@mv $@.new $@

# netlists, logic only and with every cell and its supply
HANDOFF_NETLISTS = $(foreach level,pcc_lane pcc,$(HANDOFF_DIR)/verilog/$(level).v)

handoff-netlists: $(HANDOFF_NETLISTS)

$(HANDOFF_DIR)/verilog/%.v: $(BUILD_ROOT)/%/final.odb flow/handoff/netlists.tcl flow/common.tcl
	@mkdir -p $(HANDOFF_DIR)/verilog $(HANDOFF_DIR)/logs
	$(call handoff_env,$*) LIB_FILES='$(call level_libs,$*,slow)' HANDOFF_VIEW_DIR=$(HANDOFF_DIR)/verilog \
	  $(call pnr_run,flow/handoff/netlists.tcl,$(HANDOFF_DIR)/logs/netlists_$*.log) > /dev/null

# Extracted wires. The kit has one set of extraction rules with a single
# model, so one SPEF a level serves every corner.
handoff-spef:
	@$(call need_files,$(LANE_BUILD)/final.spef $(TOP_BUILD)/final.spef)
	@mkdir -p $(HANDOFF_DIR)/spef
	cp $(LANE_BUILD)/final.spef $(HANDOFF_DIR)/spef/pcc_lane.spef
	cp $(TOP_BUILD)/final.spef $(HANDOFF_DIR)/spef/pcc.spef

# Constraints as sign-off reads them, with common.sdc, which each sources
# from its own folder. common.sdc sources the sign-off's own SDC
# procedures, which are not copied, so the SDC that each slow-corner
# session wrote back, with every port budget tied to its reference
# register, goes beside them.
HANDOFF_SDC := constraints/common.sdc $(foreach level,pcc_lane pcc,$(foreach mode,func shift,constraints/$(level).$(mode).sdc))
HANDOFF_WRITTEN_SDC := $(foreach level,pcc_lane pcc,$(foreach mode,func shift,written/$(level).$(mode).sdc))

handoff-sdc: $(HANDOFF_TIMING)
	@mkdir -p $(HANDOFF_DIR)/sdc/written
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/sdc/
	@for level in pcc_lane pcc; do for mode in func shift; do \
	  cp $(HANDOFF_DIR)/timing/$$level/$${mode}_slow.sdc $(HANDOFF_DIR)/sdc/written/$$level.$$mode.sdc || exit 1; \
	done; done

# each level's pin table, checked against its pin-order file, and the
# top's outline
handoff-pins:
	@mkdir -p $(HANDOFF_DIR)/pins
	python3 scripts/pin_table.py --def $(LANE_BUILD)/final.def --pins flow/pcc_lane/pins.txt \
	  --out $(HANDOFF_DIR)/pins/pcc_lane_pins.txt | tee $(HANDOFF_DIR)/pins/pcc_lane_pins.check; exit $${PIPESTATUS[0]}
	python3 scripts/pin_table.py --def $(TOP_BUILD)/final.def --pins flow/pcc/pins.txt \
	  --out $(HANDOFF_DIR)/pins/pcc_pins.txt --outline $(HANDOFF_DIR)/pins/pcc_outline.txt \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(LANE_BUILD)/pcc_lane.lef | tee $(HANDOFF_DIR)/pins/pcc_pins.check; exit $${PIPESTATUS[0]}

# the top's supply bumps, placed as the sign-off's sources are
handoff-bumps:
	@mkdir -p $(HANDOFF_DIR)/power
	python3 scripts/bumps.py --def $(TOP_BUILD)/final.def --list $(HANDOFF_DIR)/power/pcc_bumps.txt

# each level's timing, one mode and corner a session

handoff-timing: $(HANDOFF_TIMING)

session_level = $(word 1,$(subst /, ,$*))
session_mode = $(word 1,$(subst _, ,$(notdir $*)))
session_corner = $(word 2,$(subst _, ,$(notdir $*)))

.SECONDEXPANSION:
$(HANDOFF_TIMING): $(HANDOFF_DIR)/timing/%.summary: $(BUILD_ROOT)/$$(session_level)/final.odb \
  $(BUILD_ROOT)/$$(session_level)/final.spef constraints/$$(session_level).$$(session_mode).sdc \
  constraints/common.sdc flow/handoff/timing.tcl flow/common.tcl
	@mkdir -p $(dir $@)
	@rm -f $(HANDOFF_DIR)/timing/$*.*
	@echo "handoff timing: $(session_level), $(session_mode) at the $(session_corner) corner"
	@$(call handoff_env,$(session_level)) SDC_FILE=constraints/$(session_level).$(session_mode).sdc \
	  LIB_FILES='$(call level_libs,$(session_level),$(session_corner))' \
	  HANDOFF_MODE=$(session_mode) HANDOFF_CORNER=$(session_corner) HANDOFF_PREFIX=$(HANDOFF_DIR)/timing/$* \
	  $(call pnr_run,flow/handoff/timing.tcl,$(HANDOFF_DIR)/timing/$*.log) > /dev/null

# flat timing across both levels, from the own check's sessions
handoff-flat: own-flat-sessions
	@mkdir -p $(HANDOFF_DIR)/timing/flat
	cp $(foreach session,func_slow func_fast shift_slow shift_fast, \
	  $(foreach kind,summary paths worst sdc,$(FLAT_DIR)/$(session).$(kind))) $(HANDOFF_DIR)/timing/flat/

# the divider phase in simulation, and the generated clocks at the divider
# flops of each level and mode as the timer reads them
handoff-divider:
	@mkdir -p $(HANDOFF_DIR)/divider
	$(MAKE) --no-print-directory own-divider-phase > $(HANDOFF_DIR)/divider/phase.txt 2>&1 || \
	  { cat $(HANDOFF_DIR)/divider/phase.txt; exit 1; }
	$(MAKE) --no-print-directory own-divider-clocks > $(HANDOFF_DIR)/divider/clocks.txt 2>&1 || \
	  { cat $(HANDOFF_DIR)/divider/clocks.txt; exit 1; }
	@for sdc in $(CLOCKS_DIR)/pcc_lane_func.sdc $(CLOCKS_DIR)/pcc_lane_shift.sdc $(CLOCKS_DIR)/pcc_func.sdc \
	  $(CLOCKS_DIR)/pcc_shift.sdc $(FLAT_DIR)/func_slow.sdc $(FLAT_DIR)/shift_slow.sdc; do \
	  echo "# $$sdc"; grep create_generated_clock $$sdc || echo "no generated clock"; \
	done > $(HANDOFF_DIR)/divider/generated_clocks.txt
	@echo "divider phase: $$(grep -c '^DIVIDER PHASE PASS:' $(HANDOFF_DIR)/divider/phase.txt) seeds, every release in phase"
	@tail -n 1 $(HANDOFF_DIR)/divider/clocks.txt

# every view present and whole
HANDOFF_VIEWS = gds/pcc_lane.gds gds/pcc.gds lef/pcc_lane.lef lef/pcc.lef \
  $(foreach view,slow typical fast shift_slow,lib/pcc_lane_$(view).lib) lib/pcc_slow.lib lib/pcc_fast.lib \
  $(foreach level,pcc_lane pcc,verilog/$(level).v verilog/$(level).pg.v spef/$(level).spef) \
  $(patsubst constraints/%,sdc/%,$(HANDOFF_SDC)) $(addprefix sdc/,$(HANDOFF_WRITTEN_SDC)) pins/pcc_lane_pins.txt pins/pcc_pins.txt pins/pcc_outline.txt power/pcc_bumps.txt \
  $(foreach session,$(HANDOFF_SESSIONS),$(foreach kind,summary groups paths ports sdc,timing/$(session).$(kind))) \
  $(foreach session,func_slow func_fast shift_slow shift_fast,$(foreach kind,summary paths worst sdc,timing/flat/$(session).$(kind))) \
  divider/phase.txt divider/clocks.txt divider/generated_clocks.txt

handoff-check:
	python3 scripts/handoff_check.py --dir $(HANDOFF_DIR) --manifest $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_VIEWS)

# the pin-order and view checks on their own cases, each bad one seen to fail
HANDOFF_CASES := tests/cases/handoff

handoff-cases:
	@python3 tests/cases/signoff/run_cases.py $(HANDOFF_CASES)/cases.txt --lef $(TECH_LEF)
