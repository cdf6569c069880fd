# Canastero-XENG implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Run settings
LEVEL ?= xeng_tile
NUM_THREADS ?= 4
SIGNOFF_MODE ?= func
# Tied to the level, so that a sub-make for the other level never inherits it
DESIGN_JSON := designs/$(LEVEL).json
export LEVEL NUM_THREADS DESIGN_JSON

# Places
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
SELFTEST := $(BUILD)/selftest
PLATFORM := build/platform/asap7
PLATFORM_STAMP := build/platform/asap7.sha256

# Tools
# The flow's own stages always time the functional mode; the checks take SIGNOFF_MODE.
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
FLOW_OPENROAD := SIGNOFF_MODE=func $(OPENROAD)
PROGRESS := awk '/^[a-z0-9_]+: |ERROR|^Error/ { print; fflush() }'

# Stage inputs
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell jq -r '.files[]' $(DESIGN_JSON)))
RTL_INCLUDES := $(if $(wildcard $(DESIGN_JSON)),$(shell jq -r '.inc // [] | .[]' $(DESIGN_JSON)))
RTL_HEADERS := $(if $(RTL_INCLUDES),$(shell find $(RTL_INCLUDES) -type f | sort))
SDC := constraints/$(LEVEL).sdc
SETTINGS := flow/settings.tcl flow/$(LEVEL).tcl $(STAMPS)/make.vars $(PLATFORM_STAMP)
OPENROAD_COMMON := $(SETTINGS) flow/scripts/common.tcl
LEVEL_PDN := flow/$(LEVEL)/pdn.tcl
LEVEL_ROUTE := $(wildcard flow/$(LEVEL)/route.tcl)
LEVEL_CTS := $(wildcard flow/$(LEVEL)/cts.tcl)
# Level scripts that the floorplan does not read: the bump sources, the drop estimate and the ECO settings of
# both rounds
LEVEL_LATER := $(wildcard $(addprefix flow/$(LEVEL)/,bumps.tcl ir.tcl eco.tcl eco_final.tcl))
LEVEL_FLOORPLAN := $(filter-out $(LEVEL_PDN) $(LEVEL_ROUTE) $(LEVEL_CTS) $(LEVEL_LATER),$(sort $(wildcard flow/$(LEVEL)/*.tcl)))
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(RTL_HEADERS) $(SETTINGS) flow/scripts/1_synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(BUILD)/1_synth.nonscan $(SDC) $(OPENROAD_COMMON) \
  flow/scripts/2_floorplan.tcl flow/scripts/scan_swap.tcl $(LEVEL_FLOORPLAN)
PDN_INPUTS := $(BUILD)/2_floorplan.odb $(OPENROAD_COMMON) flow/scripts/3_pdn.tcl $(LEVEL_PDN)
PLACE_INPUTS := $(BUILD)/3_pdn.odb $(BUILD)/1_synth.nonscan $(SDC) $(OPENROAD_COMMON) \
  flow/scripts/4_place.tcl flow/scripts/scan_stitch.tcl
PICTURE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(wildcard $(PLATFORM)/lef/fakeram*.lef)

# The top's stages read the tiles' abstract and slow-corner view, and its chains come from its own script
ifeq ($(LEVEL),xeng_top)
TILE_VIEWS := build/xeng_tile/xeng_tile.lef build/xeng_tile/xeng_tile_SS.lib
FLOORPLAN_INPUTS += $(TILE_VIEWS)
PDN_INPUTS += $(TILE_VIEWS)
PLACE_INPUTS += $(TILE_VIEWS) flow/xeng_top/chains.tcl
PICTURE_LEFS += build/xeng_tile/xeng_tile.lef
PICTURE_SIZE := 1900x1583
BACK_END_VIEWS := $(TILE_VIEWS) build/xeng_tile/xeng_tile_FF.lib
STREAM_MACRO_GDS := build/xeng_tile/6_final.gds
endif

.PHONY: all platform synth floorplan pdn place picture FORCE
all: place
platform: $(PLATFORM)/.complete
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb $(BUILD)/4_place.png
FORCE:

# Content stamps
$(PLATFORM_STAMP): FORCE
	@{ find -L $(FLOW_HOME)/platforms/asap7 -type f -printf '%P %s\n' | sort | sha256sum; \
	  sha256sum flow/scripts/make_platform.sh flow/scripts/check_withdrawn.sh; } | flow/scripts/write_if_changed.sh $@

$(STAMPS)/make.vars: FORCE
	@printf 'DESIGN_JSON=%s\nCORE_UTILIZATION=%s\n' '$(DESIGN_JSON)' '$(CORE_UTILIZATION)' | flow/scripts/write_if_changed.sh $@

$(STAMPS)/%.sha256: FORCE
	@sha256sum $(STAGE_INPUTS) | flow/scripts/write_if_changed.sh $@

$(STAMPS)/1_synth.sha256: STAGE_INPUTS = $(SYNTH_INPUTS)
$(STAMPS)/1_synth.sha256: $(PLATFORM)/.complete $(STAMPS)/make.vars
$(STAMPS)/2_floorplan.sha256: STAGE_INPUTS = $(FLOORPLAN_INPUTS)
$(STAMPS)/2_floorplan.sha256: $(BUILD)/1_synth.v
$(STAMPS)/3_pdn.sha256: STAGE_INPUTS = $(PDN_INPUTS)
$(STAMPS)/3_pdn.sha256: $(BUILD)/2_floorplan.odb
$(STAMPS)/4_place.sha256: STAGE_INPUTS = $(PLACE_INPUTS)
$(STAMPS)/4_place.sha256: $(BUILD)/3_pdn.odb

# Technology set-up
$(PLATFORM)/.complete: $(PLATFORM_STAMP)
	flow/scripts/make_platform.sh
	touch $@

# Synthesis
$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sha256
	@mkdir -p $(LOGS)
	yosys -c flow/scripts/1_synth.tcl 2>&1 | tee $(LOGS)/1_synth.log | $(PROGRESS)

# Synthesized cells and flops by unit, with the hierarchy kept (LEVEL=xeng_top): a report to compare an RTL change
# with, in units.stat and units.tsv; no stage reads it
.PHONY: synth-units
synth-units: $(PLATFORM)/.complete
	@mkdir -p $(LOGS)
	yosys -c flow/scripts/synth_units.tcl 2>&1 | tee $(LOGS)/synth_units.log | $(PROGRESS)

# Floorplan and scan flops
$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha256
	@mkdir -p $(LOGS)
	$(FLOW_OPENROAD) flow/scripts/2_floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log | $(PROGRESS)

# Power grid
$(BUILD)/3_pdn.odb: $(STAMPS)/3_pdn.sha256
	@mkdir -p $(LOGS)
	$(FLOW_OPENROAD) flow/scripts/3_pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log | $(PROGRESS)

# Placement and scan chains
$(BUILD)/4_place.odb: $(STAMPS)/4_place.sha256
	@mkdir -p $(LOGS)
	$(FLOW_OPENROAD) flow/scripts/4_place.tcl 2>&1 | tee $(LOGS)/4_place.log | $(PROGRESS)

# Back end: clock tree, routing, finishing and the block's views
# A level with a clock tree script of its own uses it in place of the shared one.
BACK_END_COMMON := $(OPENROAD_COMMON) flow/scripts/timing.tcl $(SDC) $(BACK_END_VIEWS)
CTS_SCRIPT := $(or $(LEVEL_CTS),flow/scripts/5_cts.tcl)
CTS_INPUTS := $(BUILD)/4_place.odb $(BACK_END_COMMON) $(CTS_SCRIPT)
ROUTE_INPUTS := $(BUILD)/5_cts.odb $(BACK_END_COMMON) flow/scripts/6_route.tcl $(LEVEL_ROUTE)

# A level with ECO settings of its own gets a timing ECO on its routed database in two rounds, and finishing
# starts from the second. Each round repairs the extracted database and routes the nets that it changed (or
# every signal net, as the level's eco.tcl sets); the second round's own margins, if any, are in eco_final.tcl.
LEVEL_ECO := $(wildcard flow/$(LEVEL)/eco.tcl)
LEVEL_ECO_FINAL := $(wildcard flow/$(LEVEL)/eco_final.tcl)
FINISH_SOURCE := $(if $(LEVEL_ECO),6_eco_final,6_route)
ECO_INPUTS := $(BUILD)/6_route.odb $(BACK_END_COMMON) flow/scripts/6_eco.tcl flow/scripts/eco_route.tcl \
  flow/scripts/extract.tcl $(LEVEL_ECO) $(LEVEL_ROUTE)
ECO_FINAL_INPUTS := $(BUILD)/6_eco.odb $(BACK_END_COMMON) flow/scripts/6_eco_final.tcl flow/scripts/eco_route.tcl \
  flow/scripts/extract.tcl $(LEVEL_ECO) $(LEVEL_ECO_FINAL) $(LEVEL_ROUTE)
FINISH_INPUTS := $(BUILD)/$(FINISH_SOURCE).odb $(BACK_END_COMMON) flow/scripts/7_finish.tcl flow/scripts/stream_gds.py
export FINISH_SOURCE

.PHONY: cts route eco finish views
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/$(FINISH_SOURCE).odb
finish: $(BUILD)/6_final.gds
views: $(BUILD)/6_final.gds
	$(MAKE) abstract ABSTRACT_SOURCE=6_final

$(STAMPS)/5_cts.sha256: STAGE_INPUTS = $(CTS_INPUTS)
$(STAMPS)/5_cts.sha256: $(BUILD)/4_place.odb
$(STAMPS)/6_route.sha256: STAGE_INPUTS = $(ROUTE_INPUTS)
$(STAMPS)/6_route.sha256: $(BUILD)/5_cts.odb
$(STAMPS)/6_eco.sha256: STAGE_INPUTS = $(ECO_INPUTS)
$(STAMPS)/6_eco.sha256: $(BUILD)/6_route.odb
$(STAMPS)/6_eco_final.sha256: STAGE_INPUTS = $(ECO_FINAL_INPUTS)
$(STAMPS)/6_eco_final.sha256: $(BUILD)/6_eco.odb
$(STAMPS)/7_finish.sha256: STAGE_INPUTS = $(FINISH_INPUTS)
$(STAMPS)/7_finish.sha256: $(BUILD)/$(FINISH_SOURCE).odb

$(BUILD)/5_cts.odb: $(STAMPS)/5_cts.sha256
	@mkdir -p $(LOGS)
	$(FLOW_OPENROAD) $(CTS_SCRIPT) 2>&1 | tee $(LOGS)/5_cts.log | $(PROGRESS)

$(BUILD)/6_route.odb: $(STAMPS)/6_route.sha256
	@mkdir -p $(LOGS)
	$(FLOW_OPENROAD) flow/scripts/6_route.tcl 2>&1 | tee $(LOGS)/6_route.log | $(PROGRESS)

$(BUILD)/6_eco.odb: $(STAMPS)/6_eco.sha256
	@mkdir -p $(LOGS)
	EXTRACT_SOURCE=6_route EXTRACT_SPEF=$(BUILD)/6_eco.before.spef $(FLOW_OPENROAD) flow/scripts/extract.tcl 2>&1 \
	  | tee $(LOGS)/6_eco.extract.log | $(PROGRESS)
	$(FLOW_OPENROAD) flow/scripts/6_eco.tcl 2>&1 | tee $(LOGS)/6_eco.log | $(PROGRESS)

$(BUILD)/6_eco_final.odb: $(STAMPS)/6_eco_final.sha256
	@mkdir -p $(LOGS)
	EXTRACT_SOURCE=6_eco EXTRACT_SPEF=$(BUILD)/6_eco_final.before.spef $(FLOW_OPENROAD) flow/scripts/extract.tcl 2>&1 \
	  | tee $(LOGS)/6_eco_final.extract.log | $(PROGRESS)
	$(FLOW_OPENROAD) flow/scripts/6_eco_final.tcl 2>&1 | tee $(LOGS)/6_eco_final.log | $(PROGRESS)

# The final database, its DEF, netlist and parasitics, then the GDS streamed from the DEF
$(BUILD)/6_final.odb: $(STAMPS)/7_finish.sha256
	@mkdir -p $(LOGS)
	$(FLOW_OPENROAD) flow/scripts/7_finish.tcl 2>&1 | tee $(LOGS)/7_finish.log | $(PROGRESS)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(STREAM_MACRO_GDS)
	STREAM_DEF=$(BUILD)/6_final.def STREAM_GDS=$@ STREAM_TOP=$(shell jq -r .top $(DESIGN_JSON)) \
	  STREAM_MACRO_GDS="$(STREAM_MACRO_GDS)" \
	  klayout -zz -r flow/scripts/stream_gds.py 2>&1 | tee $(LOGS)/7_stream.log | $(PROGRESS)

# Layout picture
$(BUILD)/%.png: $(BUILD)/%.odb
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_SIZE=$(PICTURE_SIZE) \
	  klayout -zz -r flow/scripts/picture.py 2>&1 | tee $(LOGS)/$*.picture.log | $(PROGRESS)
	test -s $@

# Pictures for the run records, shrunk to a small palette
.PHONY: pictures
pictures:
	$(MAKE) build/xeng_tile/6_final.png LEVEL=xeng_tile
	$(MAKE) build/xeng_top/6_final.png LEVEL=xeng_top
	convert build/xeng_tile/6_final.png -resize 400x760 -colors 128 runs/pictures/xeng_tile_final.png
	convert build/xeng_top/6_final.png -resize 900x750 -colors 128 runs/pictures/xeng_top_final.png
	PICTURE_DEF=build/xeng_top/6_final.def PICTURE_PNG=build/xeng_top/6_final.units.png PICTURE_UNITS=1 \
	  PICTURE_LEFS="$(PICTURE_LEFS) build/xeng_tile/xeng_tile.lef" PICTURE_SIZE=900x750 \
	  klayout -zz -r flow/scripts/picture.py 2>&1 | tee build/xeng_top/logs/6_final.units.picture.log | $(PROGRESS)
	convert build/xeng_top/6_final.units.png -dither None -colors 32 \
	  -set comment "Generated by flow/scripts/picture.py (make pictures) from build/xeng_top/6_final.def" \
	  runs/pictures/xeng_top_units.png

# Block abstract: the LEF and a Liberty view for each corner, each corner in a session of its own
ABSTRACT_SOURCE ?= 4_place
.PHONY: abstract
abstract: $(BUILD)/$(LEVEL)_SS.lib $(BUILD)/$(LEVEL)_TT.lib $(BUILD)/$(LEVEL)_FF.lib

$(BUILD)/$(LEVEL)_%.lib: $(BUILD)/$(ABSTRACT_SOURCE).odb $(SDC) $(OPENROAD_COMMON) flow/scripts/abstract.tcl
	@mkdir -p $(LOGS)
	ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_CORNER=$* $(FLOW_OPENROAD) flow/scripts/abstract.tcl 2>&1 \
	  | tee $(LOGS)/abstract_$*.log | $(PROGRESS)

$(BUILD)/$(LEVEL).lef: $(BUILD)/$(LEVEL)_SS.lib

# Top bump sources and static drop
ifeq ($(LEVEL),xeng_top)
.PHONY: ir
ir: $(BUILD)/bumps.toml $(BUILD)/4_place.odb
	$(FLOW_OPENROAD) flow/xeng_top/ir.tcl 2>&1 | tee $(LOGS)/ir.log | $(PROGRESS)

$(BUILD)/bumps.toml: $(BUILD)/3_pdn.odb flow/xeng_top/bumps.tcl $(OPENROAD_COMMON)
	$(FLOW_OPENROAD) flow/xeng_top/bumps.tcl 2>&1 | tee $(LOGS)/bumps.log | $(PROGRESS)
endif

# Flat timing over both levels, a session for each corner and mode
ifeq ($(LEVEL),xeng_top)
.PHONY: flat-timing
flat-timing: $(BUILD)/6_final.odb build/xeng_tile/6_final.odb
	failed=; for corner in SS FF; do for mode in func shift; do \
	  log=$(LOGS)/flat_timing.$$corner.$$mode.log; \
	  FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode sta -no_init -no_splash -exit -threads $(NUM_THREADS) \
	    flow/scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep '^flat_timing: ' $$log; \
	done; done; test -z "$$failed"
endif

# Checks
.PHONY: checks check-withdrawn check-sdc check-layout check-chains check-floorplan
checks: check-withdrawn check-sdc check-layout check-chains check-floorplan

check-withdrawn: $(PLATFORM)/.complete
	flow/scripts/check_withdrawn.sh

check-sdc: $(BUILD)/4_place.odb
	SIGNOFF_MODE=$(SIGNOFF_MODE) $(OPENROAD) flow/scripts/check_sdc.tcl 2>&1 | tee $(LOGS)/check_sdc.$(SIGNOFF_MODE).log | $(PROGRESS)

check-layout: $(BUILD)/4_place.odb
	$(OPENROAD) flow/scripts/check_layout.tcl 2>&1 | tee $(LOGS)/check_layout.log | $(PROGRESS)

check-chains: $(BUILD)/4_place.odb
	$(OPENROAD) flow/scripts/check_chains.tcl 2>&1 | tee $(LOGS)/check_chains.log | $(PROGRESS)

check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) flow/scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | $(PROGRESS)

# Checks seen to fail on bad inputs
.PHONY: selftests check-withdrawn-selftest check-sdc-selftest check-layout-selftest check-chains-selftest \
  check-floorplan-selftest
selftests: check-withdrawn-selftest check-sdc-selftest check-layout-selftest check-chains-selftest \
  check-floorplan-selftest

check-withdrawn-selftest:
	flow/scripts/expect_failure.sh "check_withdrawn: FAIL" $(SELFTEST)/withdrawn.log \
	  flow/scripts/check_withdrawn.sh tests/cases/withdrawn_macro.v

check-sdc-selftest: $(BUILD)/4_place.odb
	@mkdir -p $(SELFTEST)
	cat $(SDC) tests/cases/sdc_unmatched_name.sdc > $(SELFTEST)/unmatched_name.sdc
	CHECK_SDC=$(SELFTEST)/unmatched_name.sdc flow/scripts/expect_failure.sh "smp_strobe' not found" \
	  $(SELFTEST)/unmatched_name.log $(OPENROAD) flow/scripts/check_sdc.tcl
	sed -f tests/cases/sdc_unconstrained.sed $(SDC) > $(SELFTEST)/unconstrained.sdc
	CHECK_SDC=$(SELFTEST)/unconstrained.sdc flow/scripts/expect_failure.sh "unconstrained endpoints" \
	  $(SELFTEST)/unconstrained.log $(OPENROAD) flow/scripts/check_sdc.tcl

check-layout-selftest: $(BUILD)/4_place.odb
	@mkdir -p $(SELFTEST)
	for fault in macro_off_die:"lies outside the die" macro_overlap:"overlaps" supply_open:"is not on a POWER net" \
	  grid_open:"check_power_grid VDD"; do \
	  name=$${fault%%:*}; \
	  CASE_IN=$(BUILD)/4_place.odb CASE_OUT=$(SELFTEST)/$$name.odb $(OPENROAD) tests/cases/layout_$$name.tcl > $(SELFTEST)/$$name.case.log 2>&1; \
	  CHECK_ODB=$(SELFTEST)/$$name.odb flow/scripts/expect_failure.sh "$${fault#*:}" \
	    $(SELFTEST)/$$name.log $(OPENROAD) flow/scripts/check_layout.tcl; \
	done

check-chains-selftest: $(BUILD)/4_place.odb
	@mkdir -p $(SELFTEST)
	for fault in $(CHAIN_FAULTS); do \
	  name=$${fault%%:*}; \
	  CASE_IN=$(BUILD)/4_place.odb CASE_OUT=$(SELFTEST)/$$name.odb $(OPENROAD) tests/cases/$$name.tcl > $(SELFTEST)/$$name.case.log 2>&1; \
	  CHECK_ODB=$(SELFTEST)/$$name.odb flow/scripts/expect_failure.sh "$${fault#*:}" \
	    $(SELFTEST)/$$name.log $(OPENROAD) flow/scripts/check_chains.tcl; \
	done

# The floorplan case, then the chain list without its first chain against the chain count
check-floorplan-selftest: $(BUILD)/4_place.odb
	@mkdir -p $(SELFTEST)
	CASE_IN=$(BUILD)/4_place.odb CASE_OUT=$(SELFTEST)/floorplan_case.odb $(OPENROAD) $(FLOORPLAN_CASE) \
	  > $(SELFTEST)/floorplan_case.log 2>&1
	CHECK_ODB=$(SELFTEST)/floorplan_case.odb flow/scripts/expect_failure.sh "$(FLOORPLAN_FINDING)" \
	  $(SELFTEST)/floorplan.log $(OPENROAD) flow/scripts/check_floorplan.tcl
	awk 'NR == 1 { dropped = $$1 } $$1 != dropped' $(BUILD)/4_place.chains > $(SELFTEST)/chain_dropped.chains
	CHECK_CHAINS=$(SELFTEST)/chain_dropped.chains flow/scripts/expect_failure.sh "chains stitched, target" \
	  $(SELFTEST)/chain_count.log $(OPENROAD) flow/scripts/check_floorplan.tcl
	if [ -n "$(COPIES_CASE)" ]; then \
	  CASE_IN=$(BUILD)/4_place.odb CASE_OUT=$(SELFTEST)/copies_case.odb $(OPENROAD) $(COPIES_CASE) \
	    > $(SELFTEST)/copies_case.log 2>&1; \
	  CHECK_ODB=$(SELFTEST)/copies_case.odb flow/scripts/expect_failure.sh "$(COPIES_FINDING)" \
	    $(SELFTEST)/copies.log $(OPENROAD) flow/scripts/check_floorplan.tcl; \
	fi

# At the top, half of one core chain moved into another must break the chain length target
ifeq ($(LEVEL),xeng_top)
FLOORPLAN_CASE := tests/cases/floorplan_wide_channel.tcl
FLOORPLAN_FINDING := over 12 um
COPIES_CASE := tests/cases/floorplan_merged_copies.tcl
COPIES_FINDING := 14 flops match u_egress_arb.gen_group
CHAIN_FAULTS := layout_chain_break:"without reaching scan_out" chains_spliced:"flops, outside the band of"
else
FLOORPLAN_CASE := tests/cases/floorplan_flipped_bank.tcl
FLOORPLAN_FINDING := expected MY
CHAIN_FAULTS := layout_chain_break:"without reaching scan_out"
endif

# Hand-off views of both levels in one folder, with a manifest
# The levels are built first, each by a make of its own. The views' make keeps ABSTRACT_SOURCE at 6_final, so
# that the tile's views, which the top's timing views read, are only ever remade from the tile's final database.
HANDOFF := build/handoff
HANDOFF_LEVELS := xeng_tile xeng_top
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level),.odb .gds .lef .v \
  _SS.lib _TT.lib _FF.lib _SS.spef _FF.spef _func.sdc _shift.sdc))
HANDOFF_TILE_VIEWS := $(addprefix build/xeng_tile/xeng_tile,.lef _SS.lib _TT.lib _FF.lib)
HANDOFF_SELFTEST := build/handoff_selftest

HANDOFF_INPUTS = build/%/6_final.odb build/%/6_final.spef constraints/%.sdc flow/%.tcl flow/settings.tcl \
  flow/scripts/common.tcl $(PLATFORM)/.complete

# Both levels to GDS
.PHONY: layouts handoff handoff-views handoff-selftest
layouts:
	$(MAKE) platform
	$(MAKE) finish views LEVEL=xeng_tile
	$(MAKE) finish build/xeng_top/bumps.toml LEVEL=xeng_top

handoff: layouts
	$(MAKE) handoff-views

handoff-views:
	$(MAKE) $(HANDOFF)/manifest.tsv LEVEL=xeng_tile ABSTRACT_SOURCE=6_final
	flow/scripts/handoff_manifest.sh check $(HANDOFF) $(HANDOFF_LEVELS)
	flow/scripts/check_withdrawn.sh $(HANDOFF)

# Run one OpenROAD session at a time, since each of the top's holds its whole routed database
.NOTPARALLEL: $(HANDOFF)/manifest.tsv

$(HANDOFF)/manifest.tsv: $(HANDOFF_VIEWS) flow/scripts/handoff_manifest.sh
	flow/scripts/handoff_manifest.sh write $(HANDOFF) $(HANDOFF_LEVELS)

# Final database, layout and netlist
$(HANDOFF)/%.odb: build/%/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.gds: build/%/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.v: build/%/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# Parasitics at each corner
# Finishing extracts once with the kit's only rule set, and both corners read that file, so each is a copy of it.
$(HANDOFF)/%_SS.spef $(HANDOFF)/%_FF.spef: build/%/6_final.spef
	@mkdir -p $(@D)
	cp $< $(HANDOFF)/$*_SS.spef
	cp $< $(HANDOFF)/$*_FF.spef

# Timing views and abstract, each corner in a session of its own
$(HANDOFF)/%_SS.lib $(HANDOFF)/%_TT.lib $(HANDOFF)/%_FF.lib $(HANDOFF)/%.lef: $(HANDOFF_INPUTS) flow/scripts/abstract.tcl
	@mkdir -p $(HANDOFF)/logs
	for corner in SS TT FF; do \
	  LEVEL=$* DESIGN_JSON=designs/$*.json ABSTRACT_SOURCE=6_final ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(HANDOFF) \
	    $(FLOW_OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(HANDOFF)/logs/$*_abstract_$$corner.log | $(PROGRESS); \
	done

# Constraints of each mode, resolved in a session of that mode
$(HANDOFF)/%_func.sdc $(HANDOFF)/%_shift.sdc: $(HANDOFF_INPUTS) flow/scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)/logs
	for mode in func shift; do \
	  LEVEL=$* DESIGN_JSON=designs/$*.json SIGNOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF) \
	    $(OPENROAD) flow/scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF)/logs/$*_sdc_$$mode.log | $(PROGRESS); \
	done

# The top's sessions read the tile's abstract and its view at each corner
$(HANDOFF)/xeng_top_SS.lib $(HANDOFF)/xeng_top_TT.lib $(HANDOFF)/xeng_top_FF.lib $(HANDOFF)/xeng_top.lef \
  $(HANDOFF)/xeng_top_func.sdc $(HANDOFF)/xeng_top_shift.sdc: $(HANDOFF_TILE_VIEWS)

# Hand-off checks on bad copies of the folder that make handoff wrote
# The copies are hard links and every changed file is written anew, so the views themselves are never touched.
handoff-selftest:
	flow/scripts/handoff_manifest.sh check $(HANDOFF) $(HANDOFF_LEVELS)
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	cp -al $(HANDOFF) $(HANDOFF_SELFTEST)/changed
	sed 's/-period 1000.0000/-period 2000.0000/' $(HANDOFF)/xeng_tile_func.sdc > $(HANDOFF_SELFTEST)/changed.sdc
	mv $(HANDOFF_SELFTEST)/changed.sdc $(HANDOFF_SELFTEST)/changed/xeng_tile_func.sdc
	flow/scripts/expect_failure.sh "xeng_tile_func.sdc: sha256 does not match" $(HANDOFF_SELFTEST)/changed.log \
	  flow/scripts/handoff_manifest.sh check $(HANDOFF_SELFTEST)/changed $(HANDOFF_LEVELS)
	cp -al $(HANDOFF) $(HANDOFF_SELFTEST)/missing
	rm $(HANDOFF_SELFTEST)/missing/xeng_top_FF.lib
	flow/scripts/expect_failure.sh "xeng_top_FF.lib is missing" $(HANDOFF_SELFTEST)/missing.log \
	  flow/scripts/handoff_manifest.sh check $(HANDOFF_SELFTEST)/missing $(HANDOFF_LEVELS)
	cp -al $(HANDOFF) $(HANDOFF_SELFTEST)/withdrawn
	cat $(HANDOFF)/xeng_tile.v tests/cases/withdrawn_macro.v > $(HANDOFF_SELFTEST)/withdrawn.v
	mv $(HANDOFF_SELFTEST)/withdrawn.v $(HANDOFF_SELFTEST)/withdrawn/xeng_tile.v
	flow/scripts/handoff_manifest.sh write $(HANDOFF_SELFTEST)/withdrawn $(HANDOFF_LEVELS) 2> /dev/null
	flow/scripts/expect_failure.sh "check_withdrawn: FAIL" $(HANDOFF_SELFTEST)/withdrawn.log \
	  flow/scripts/check_withdrawn.sh $(HANDOFF_SELFTEST)/withdrawn

# Full sign-off: both levels from the checkout to GDS, the sign-off command on each level, and the project's
# own checks of what it does not measure, on the top. Every step runs; the target fails if any did. A level
# passes only on the verdict SIGNOFF PASS: signoff exits 0 on OPEN and PARTIAL as well. The tile is signed off
# while the top is built, and the top's sign-off run shares the machine with the hand-off views and the
# checks, which need far less memory.
SIGNOFF_LOGS := build/signoff/logs

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	failed=; \
	$(MAKE) platform || failed="$$failed platform"; \
	$(MAKE) finish views LEVEL=xeng_tile || failed="$$failed xeng_tile-layout"; \
	flow/scripts/signoff_level.sh xeng_tile build/signoff/xeng_tile $(SIGNOFF_LOGS)/xeng_tile.log & tile_run=$$!; \
	$(MAKE) layouts || failed="$$failed layouts"; \
	wait $$tile_run || failed="$$failed xeng_tile"; \
	flow/scripts/signoff_level.sh xeng_top build/signoff/xeng_top $(SIGNOFF_LOGS)/xeng_top.log & top_run=$$!; \
	$(MAKE) handoff-views || failed="$$failed handoff"; \
	$(MAKE) flat-timing LEVEL=xeng_top || failed="$$failed flat-timing"; \
	$(MAKE) check-floorplan LEVEL=xeng_top CHECK_ODB=build/xeng_top/6_final.odb || failed="$$failed check-floorplan"; \
	$(MAKE) check-withdrawn || failed="$$failed check-withdrawn"; \
	$(MAKE) check-vt || failed="$$failed check-vt"; \
	$(MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) idle-power || failed="$$failed idle-power"; \
	$(MAKE) reset-x RESET_X_NETLIST=build/xeng_top/6_final.v || failed="$$failed reset-x"; \
	$(MAKE) latency || failed="$$failed latency"; \
	wait $$top_run || failed="$$failed xeng_top"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# Project tests
.PHONY: latency reset-x reset-x-selftest bench early ci
latency:
	tests/latency/run.sh

# The AHB cases also run on a netlist when one is named, with its own cell models
RESET_X_NETLIST ?=
reset-x:
	@mkdir -p build/reset_x
	if [ -n "$(RESET_X_NETLIST)" ]; then \
	  source tests/scan/gate_level.sh; cell_models build/reset_x/cells.v; \
	  RESET_X_NETLIST=$(CURDIR)/$(RESET_X_NETLIST) RESET_X_CELLS=$(CURDIR)/build/reset_x/cells.v tests/reset_x/run.sh; \
	else \
	  tests/reset_x/run.sh; \
	fi

# Two faults on copies of the RTL: the egress valid without its reset, and the AHB ready that follows the
# reset wait alone while hresetn is low
reset-x-selftest:
	rm -rf build/reset_x_fault
	mkdir -p build/reset_x_fault/tvalid build/reset_x_fault/ready
	cp -r rtl build/reset_x_fault/tvalid/
	sed -i -f tests/cases/reset_x_no_tvalid_reset.sed build/reset_x_fault/tvalid/rtl/top/egress_arb.sv
	RTL_ROOT=build/reset_x_fault/tvalid RESET_X_BUILD=$(CURDIR)/build/reset_x_fault/tvalid/sim \
	  flow/scripts/expect_failure.sh "FAIL eg_tvalid is unknown" build/reset_x_fault/tvalid.log tests/reset_x/run.sh
	cp -r rtl build/reset_x_fault/ready/
	sed -i -f tests/cases/reset_x_ready_unforced.sed build/reset_x_fault/ready/rtl/top/ahb_regs.sv
	RTL_ROOT=build/reset_x_fault/ready RESET_X_BUILD=$(CURDIR)/build/reset_x_fault/ready/sim \
	  flow/scripts/expect_failure.sh "FAIL: ahb_ready ahb_ready_reset_asserted" build/reset_x_fault/ready.log \
	  tests/reset_x/run.sh

# Project target checks: threshold flavours, scan shift and idle power, each with its self-test
NEWEST_TILE_ODB = $(firstword $(wildcard $(addprefix build/xeng_tile/,6_final.odb 6_route.odb 5_cts.odb 4_place.odb)))

.PHONY: check-vt check-vt-selftest scan-shift scan-shift-selftest idle-power idle-power-selftest
check-vt:
	@mkdir -p build/vt
	$(OPENROAD) tests/vt/check_vt.tcl 2>&1 | tee build/vt/check_vt.log

check-vt-selftest:
	@mkdir -p build/vt/selftest
	CASE_IN=$(NEWEST_TILE_ODB) CASE_OUT=build/vt/selftest/slvt_swap.odb $(OPENROAD) tests/cases/vt_slvt_swap.tcl \
	  > build/vt/selftest/slvt_swap.case.log 2>&1
	VT_TILE_ODB=build/vt/selftest/slvt_swap.odb flow/scripts/expect_failure.sh "xeng_tile: SLVT" \
	  build/vt/selftest/slvt_swap.log $(OPENROAD) tests/vt/check_vt.tcl

scan-shift:
	tests/scan/run.sh

scan-shift-selftest:
	SCAN_BUILD=build/scan_fault flow/scripts/expect_failure.sh "scan_shift: chain [0-9]*: FAIL" \
	  build/scan_fault/selftest.log tests/scan/run.sh --cut-chain

idle-power:
	tests/power/run.sh

# The tile's gates held open break the ratio, and the top's own gates held open break the top's bound
idle-power-selftest:
	POWER_BUILD=build/power_fault flow/scripts/expect_failure.sh "idle_power: FAIL, idle power over the limit" \
	  build/power_fault/selftest.log tests/power/run.sh --open-gate
	POWER_BUILD=build/power_top_fault flow/scripts/expect_failure.sh \
	  "idle_power: FAIL, the top's full-load power over its bound" build/power_top_fault/selftest.log \
	  tests/power/run.sh --open-top-gate

# Sign-off groups that need no layout, each level with an output folder of its own
bench:
	signoff run signoff/xeng_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_xeng_tile
	signoff run signoff/xeng_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_xeng_top

# Constraints and taps before routing, each level on its placed database
# The top is placed with the tile's abstract and views from the tile's placement.
early:
	$(MAKE) place LEVEL=xeng_tile
	signoff run signoff/xeng_tile.toml --early build/xeng_tile/4_place.odb
	$(MAKE) abstract LEVEL=xeng_tile
	$(MAKE) place LEVEL=xeng_top
	signoff run signoff/xeng_top.toml --early build/xeng_top/4_place.odb

# Continuous integration
ci:
	$(MAKE) platform check-withdrawn check-withdrawn-selftest
	$(MAKE) latency reset-x reset-x-selftest
	$(MAKE) bench
	$(MAKE) place checks selftests LEVEL=xeng_tile
	$(MAKE) early
	$(MAKE) check-sdc check-layout check-chains check-floorplan LEVEL=xeng_top
	$(MAKE) check-chains-selftest check-floorplan-selftest LEVEL=xeng_top

# Clean one level
.PHONY: clean
clean:
	rm -rf $(BUILD)
