# Holzminden-PCC: synthesis and layout of the lane (pcc_lane) and the top (pcc)
#
#   make place-lane       synthesis, floorplan, power grid and placement of the lane
#   make abstract-lane    the lane's LEF and Liberty at three corners for the top
#   make route-lane       the lane's clock trees, global and detailed route (cts-lane,
#                         groute-lane and route-lane stop after each)
#   make synth-top        the top's netlist, with the lane as a black box
#   make early-top        early sign-off of the top's placement
#
# Each stage keeps a stamp of the contents of its inputs beside its output and
# runs again only when that stamp changes, whatever the files' dates.

include tools/tools.mk

SHELL := /bin/bash

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
lib_tag = $(patsubst %VT,%,$(1))

SLOW_LIBS := $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
# The typical and fast libraries differ from the slow ones in the corner's name.
corner_libs = $(subst _SS_,_$(1)_,$(SLOW_LIBS))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call lib_tag,$(vt))_1x_220121a.lef)

# sources, package first
RTL := rtl/pcc_pkg.sv $(filter-out rtl/pcc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# A trial can build elsewhere with BUILD_ROOT=build/NAME.
BUILD_ROOT ?= build

# levels
design_lane := pcc_lane
design_top := pcc

pcc_BLACKBOXES := pcc_lane
pcc_MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
pcc_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BUILD_ROOT)/pcc_lane/pcc_lane.lef
pcc_LAYOUT_LIBS := $(BUILD_ROOT)/pcc_lane/pcc_lane_slow.lib
pcc_LAYOUT_FAST_LIBS := $(BUILD_ROOT)/pcc_lane/pcc_lane_fast.lib
pcc_LAYOUT_SHIFT_LIBS := $(BUILD_ROOT)/pcc_lane/pcc_lane_shift_slow.lib
pcc_LAYOUT_SHIFT_FAST_LIBS := $(BUILD_ROOT)/pcc_lane/pcc_lane_shift_fast.lib

# The stem of a stage target names the level: place-lane works on pcc_lane.
D = $(design_$*)
B = $(BUILD_ROOT)/$(D)
F = flow/$(D)
SDC = $(or $(wildcard constraints/$(D).func.sdc),$(B)/scratch.sdc)

layout_env = DESIGN='$(D)' BUILD_DIR='$(B)' FLOW_DIR='$(F)' PLATFORM_DIR='$(PLATFORM_DIR)' \
  SDC_FILE='$(SDC)' LIB_FILES='$(strip $(SLOW_LIBS) $($(D)_MACRO_LIBS) $($(D)_LAYOUT_LIBS))' \
  LEF_FILES='$(strip $(TECH_LEF) $(CELL_LEFS) $($(D)_MACRO_LEFS))'
layout_settings = $(PLATFORM_DIR) $(SLOW_LIBS) $(CELL_LEFS) $($(D)_MACRO_LEFS)

# From the clock tree on, each session times the fast corner beside the slow
# one, so that hold is repaired where it is tightest.
fast_env = FAST_LIB_FILES='$(strip $(call corner_libs,FF) $($(D)_MACRO_LIBS) $($(D)_LAYOUT_FAST_LIBS))'

# $(call stage,OUTPUT,INPUTS,SETTINGS,COMMAND)
# The stamp holds the sha256 of every input and the settings. A missing
# input fails the stage.
define stage
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).stamp.new && echo '$(strip $(3))' >> $(1).stamp.new
	@if [ -e $(1) ] && cmp -s $(1).stamp.new $(1).stamp; then \
	  rm -f $(1).stamp.new; echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1).stamp; start=$$(date +%s); \
	  echo "$(1): running"; \
	  if $(4); then \
	    echo "$$(( $$(date +%s) - start )) s" > $(1).seconds; \
	    mv $(1).stamp.new $(1).stamp; echo "$(1): done in $$(cat $(1).seconds)"; \
	  else \
	    rm -f $(1).stamp.new; echo "$(1): failed"; exit 1; \
	  fi; \
	fi
endef

.PHONY: clean clean-lane clean-top

# synthesis
synth_inputs = $(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk
synth_settings = $(SLOW_LIBS) $($(D)_MACRO_LIBS) $($(D)_BLACKBOXES)
synth_command = $(call synth_run,$(D),$(RTL),$(SDC),$(SLOW_LIBS),$($(D)_MACRO_LIBS),$($(D)_BLACKBOXES),$(B)/synth.v,$(B)/synth,$(B)/synth.counts) > $(B)/synth.log 2>&1

synth-%:
	$(call stage,$(B)/synth.v,$(synth_inputs),$(synth_settings),$(synth_command))
	@ln -sf synth.v $(B)/1_synth.v
	@cat $(B)/synth.counts

# floorplan, with the scan flops swapped in and the pins placed
floorplan_inputs = $(B)/1_synth.v $(F)/floorplan.tcl $(wildcard $(F)/*.txt $(F)/pins.tcl) \
  $($(D)_MACRO_LEFS) flow/common.tcl $(SDC)
floorplan_command = $(layout_env) $(call pnr_run,$(F)/floorplan.tcl,$(B)/2_floorplan.log) > /dev/null

floorplan-%: synth-%
	$(call stage,$(B)/2_floorplan.odb,$(floorplan_inputs),$(layout_settings),$(floorplan_command))

# The top is laid out around the lane's placed abstract.
floorplan-top: abstract-lane

# power grid
pdn_inputs = $(B)/2_floorplan.odb $(F)/pdn.tcl flow/common.tcl
pdn_command = $(layout_env) $(call pnr_run,$(F)/pdn.tcl,$(B)/3_pdn.log) > /dev/null

pdn-%: floorplan-%
	$(call stage,$(B)/3_pdn.odb,$(pdn_inputs),$(layout_settings),$(pdn_command))

# placement, its reports and a picture; the top buffers its bare ports
place_extra_top := flow/port_buffers.tcl
place_inputs = $(B)/3_pdn.odb $(F)/place.tcl flow/common.tcl flow/scan_chains.tcl flow/picture.tcl \
  $($(D)_LAYOUT_LIBS) $(SDC) $(place_extra_$*)
place_command = $(layout_env) $(call pnr_run,$(F)/place.tcl,$(B)/4_place.log) > /dev/null && \
  $(layout_env) PICTURE_STAGE=4_place PICTURE_NAME=place $(call picture_run,flow/picture.tcl,$(B)/4_place_picture.log) > /dev/null

place-%: pdn-%
	$(call stage,$(B)/4_place.odb,$(place_inputs),$(layout_settings),$(place_command))
	@cat $(B)/4_place.summary

# clock trees, with timing repaired against them, and then sclk balanced in
# shift mode: over the lane's clock selects, and at the top from its pin to
# the selects and the lanes, by the lane's shift-mode view
shift_script_lane := flow/shift_balance.tcl
shift_script_top := flow/pcc/shift_tree.tcl
shift_view_top = $(BUILD_ROOT)/pcc_lane/pcc_lane_shift_slow.lib
shift_fast_view_top = $(BUILD_ROOT)/pcc_lane/pcc_lane_shift_fast.lib
cts_inputs = $(B)/4_place.odb $(F)/cts.tcl $(wildcard $(F)/tree_reports.tcl) $(shift_script_$*) constraints/$(D).shift.sdc flow/shift_selects.tcl flow/common.tcl flow/stage_reports.tcl $($(D)_LAYOUT_LIBS) $($(D)_LAYOUT_FAST_LIBS) $(SDC) $(shift_view_$*)
cts_command = $(layout_env) $(fast_env) CTS_ARGS='$(CTS_ARGS)' $(call pnr_run,$(F)/cts.tcl,$(B)/5_cts.log) > /dev/null \
  && $(layout_env) $(fast_env) SDC_FILE=constraints/$(D).shift.sdc LANE_SHIFT_VIEW='$(shift_view_$*)' \
    $(call pnr_run,$(shift_script_$*),$(B)/5_shift.log) > /dev/null

cts-%: place-%
	$(call stage,$(B)/5_cts.odb,$(cts_inputs),$(layout_settings) $(CTS_ARGS),$(cts_command))
	@cat $(B)/5_cts.summary

# global route and its congestion picture
groute_inputs = $(B)/5_cts.odb $(F)/groute.tcl $(wildcard $(F)/tree_reports.tcl) flow/common.tcl flow/stage_reports.tcl \
  scripts/congestion_picture.py $($(D)_LAYOUT_LIBS) $($(D)_LAYOUT_FAST_LIBS) $(SDC)
groute_command = $(layout_env) $(fast_env) $(call pnr_run,$(F)/groute.tcl,$(B)/6_groute.log) > /dev/null && \
  python3 scripts/congestion_picture.py $(B)/6_groute.guide $(B)/groute_congestion.png > $(B)/6_groute.picture

groute-%: cts-%
	$(call stage,$(B)/6_groute.odb,$(groute_inputs),$(layout_settings),$(groute_command))
	@cat $(B)/6_groute.summary $(B)/6_groute.picture

# detailed route, fill and the routed timing
route_inputs = $(B)/6_groute.odb $(F)/route.tcl $(wildcard $(F)/tree_reports.tcl) flow/common.tcl flow/stage_reports.tcl $($(D)_LAYOUT_LIBS) $($(D)_LAYOUT_FAST_LIBS) $(SDC)
route_command = $(layout_env) $(fast_env) $(call pnr_run,$(F)/route.tcl,$(B)/7_route.log) > /dev/null

route-%: groute-%
	$(call stage,$(B)/7_route.odb,$(route_inputs),$(layout_settings),$(route_command))
	@cat $(B)/7_route.summary

# ECO on the routed database. Each level pads shift-mode hold first, away
# from the functional critical paths, and then mends the functional misses.
eco_inputs = $(B)/7_route.odb $(B)/7_route.spef flow/critical_endpoints.tcl flow/shift_eco.tcl \
  flow/shift_selects.tcl constraints/$(D).shift.sdc $(F)/eco.tcl \
  $(wildcard $(F)/tree_reports.tcl) flow/common.tcl flow/stage_reports.tcl \
  $($(D)_LAYOUT_LIBS) $($(D)_LAYOUT_FAST_LIBS) $(SDC) $(shift_view_$*) $(shift_fast_view_$*)
# The shift-mode ECO times the top with the lane's shift-mode views at both
# corners, since the functional ones give sclk no arcs and would leave the
# lanes' pins untimed in that mode.
shift_eco_libs_lane =
shift_eco_libs_top = LIB_FILES='$(strip $(SLOW_LIBS) $(pcc_MACRO_LIBS) $(pcc_LAYOUT_SHIFT_LIBS))' \
  FAST_LIB_FILES='$(strip $(call corner_libs,FF) $(pcc_MACRO_LIBS) $(pcc_LAYOUT_SHIFT_FAST_LIBS))'
eco_command = $(layout_env) $(fast_env) $(call pnr_run,flow/critical_endpoints.tcl,$(B)/7_critical.log) > /dev/null && \
  $(layout_env) $(fast_env) $(shift_eco_libs_$*) SDC_FILE=constraints/$(D).shift.sdc LANE_SHIFT_VIEW='$(shift_view_$*)' \
    $(call pnr_run,flow/shift_eco.tcl,$(B)/7_shift.log) > /dev/null && \
  cat $(B)/7_shift.summary && \
  $(layout_env) $(fast_env) $(call pnr_run,$(F)/eco.tcl,$(B)/8_eco.log) > /dev/null

eco-%: route-%
	$(call stage,$(B)/8_eco.odb,$(eco_inputs),$(layout_settings),$(eco_command))
	@cat $(B)/8_eco.summary

# final views: database, DEF, netlist, extracted wires and GDS
last_stage_lane := 8_eco
last_stage_top := 8_eco
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call lib_tag,$(vt))_220121a.gds)
pcc_GDS := $(BUILD_ROOT)/pcc_lane/final.gds
pcc_ABSTRACTS := fakeregfile_*

final_inputs = $(B)/$(last_stage_$*).odb flow/final.tcl flow/common.tcl flow/picture.tcl scripts/def2gds.py $($(D)_GDS) $(SDC)
final_command = $(layout_env) LAST_STAGE=$(last_stage_$*) $(call pnr_run,flow/final.tcl,$(B)/9_final.log) > /dev/null && \
  python3 scripts/def2gds.py --tech $(GDS_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $($(D)_MACRO_LEFS) \
    --gds $(CELL_GDS) $($(D)_GDS) --abstract $($(D)_ABSTRACTS) --def $(B)/final.def --out $(B)/final.gds \
    > $(B)/9_final_gds.log 2>&1 && \
  $(layout_env) PICTURE_STAGE=final PICTURE_NAME=final $(call picture_run,flow/picture.tcl,$(B)/9_final_picture.log) > /dev/null

final-lane: eco-lane
final-top: eco-top
final-%:
	$(call stage,$(B)/final.gds,$(final_inputs),$(layout_settings) $(CELL_GDS),$(final_command))

# the routed lane's LEF, and Liberty at the slow, typical and fast corners,
# each corner in a session of its own, and shift-mode views at the slow
# corner, for the top's scan clock balance, and at both corners, for the
# top's shift-mode ECO
abstract_inputs = $(B)/final.odb $(B)/final.spef $(F)/abstract.tcl flow/common.tcl $(SDC) constraints/$(D).shift.sdc
abstract_corner = $(layout_env) CORNER=$(1) LIB_FILES='$(2)' \
  $(call pnr_run,$(F)/abstract.tcl,$(B)/10_abstract_$(1).log) > /dev/null
abstract_command = $(call abstract_corner,slow,$(SLOW_LIBS)) && \
  $(call abstract_corner,typical,$(call corner_libs,TT)) && \
  $(call abstract_corner,fast,$(call corner_libs,FF)) && \
  $(layout_env) CORNER=slow VIEW_MODE=shift SDC_FILE=constraints/$(D).shift.sdc \
    $(call pnr_run,$(F)/abstract.tcl,$(B)/10_abstract_shift_slow.log) > /dev/null && \
  $(layout_env) CORNER=fast VIEW_MODE=shift SDC_FILE=constraints/$(D).shift.sdc LIB_FILES='$(call corner_libs,FF)' \
    $(call pnr_run,$(F)/abstract.tcl,$(B)/10_abstract_shift_fast.log) > /dev/null

abstract-%: final-%
	$(call stage,$(B)/$(D).lef,$(abstract_inputs),$(layout_settings),$(abstract_command))

# trial global route of the placed top, for the band's congestion
band-route-%: place-%
	$(layout_env) $(call pnr_run,$(F)/band_route.tcl,$(B)/4_band_route.log) > /dev/null
	@grep -A12 'Final congestion report' $(B)/4_band_route.log

# the nets across the placed top's worst and busiest cuts, by their ends
# (the top only)
band-crossings-%: place-%
	$(layout_env) $(call pnr_run,$(F)/band_crossings.tcl,$(B)/4_band_crossings.log) > /dev/null
	@head -12 $(B)/4_place.crossings

# early sign-off of each level's placed layout: constraints and taps
.PHONY: early-lane early-top
early-lane early-top: early-%: place-%
	signoff run signoff/$(D).toml --early $(B)/4_place.def --out build/early/$(D)

# trial global route of the placed lane, for the crossbar's congestion
.PHONY: trial-route-lane
trial-route-lane: trial-route-%: place-%
	$(layout_env) $(call pnr_run,$(F)/trial_route.tcl,$(B)/4_trial_route.log) > /dev/null
	@grep -A12 'Final congestion report' $(B)/4_trial_route.log

# floorplan, scan and threshold checks of both levels' placed layouts
check_lefs = $(TECH_LEF) $(CELL_LEFS) $(pcc_MACRO_LEFS)

.PHONY: check-floorplan check-floorplan-cases
check-floorplan:
	@mkdir -p build/checks
	@status=0; \
	for level in pcc_lane pcc; do \
	  python3 scripts/check_floorplan.py --level $$level --def build/$$level/4_place.def \
	    --lef $(check_lefs) --pins flow/$$level/pins.txt --flow flow/$$level || status=1; \
	  python3 scripts/check_slvt.py --level $$level build/$$level/4_place.def || status=1; \
	done > build/checks/floorplan.txt; \
	cat build/checks/floorplan.txt; exit $$status

# the same checks on their own cases, each bad one seen to fail
check-floorplan-cases:
	python3 scripts/run_check_cases.py $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

clean: clean-lane clean-top

clean-lane clean-top: clean-%:
	rm -rf $(B)/synth* $(B)/1_* $(B)/2_* $(B)/3_* $(B)/4_* $(B)/5_* $(B)/6_* $(B)/7_* $(B)/8_* $(B)/9_* $(B)/10_* $(B)/final.* $(B)/$(D).lef* $(B)/$(D)_*.lib $(B)/*.png $(B)/worst_paths.txt

include mk/ci.mk
include mk/verify.mk
include mk/signoff.mk
include mk/scan.mk
include mk/equiv.mk
include mk/handoff.mk
