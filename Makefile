# ============================================================================
# Makefile : Malindi-WMR build, both levels
# ============================================================================

BUILD ?= build

PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR := /opt/signoff

include tools/tools.mk

.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
VTS       := R L SL
LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

vt_name = $(if $(filter SL,$(1)),SLVT,$(1)VT)
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)

LIBS_SS := $(call corner_libs,SS)
LIBS_TT := $(call corner_libs,TT)
LIBS_FF := $(call corner_libs,FF)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
LEVELS := wmr_tile

# RTL file lists follow the design description of each level where it exists.
design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

wmr_tile_RTL ?= $(or $(call design_files,wmr_tile),\
  $(wildcard rtl/wmr_pkg.sv rtl/wmr_clock_gate.sv rtl/wmr_eval*.sv rtl/wmr_tile*.sv))
wmr_tile_SDC ?= flow/wmr_tile/wmr_tile.func.sdc

# The top level's flow joins here: its fragment adds wmr to LEVELS, sets
# wmr_RTL and wmr_SDC, and keeps its stage scripts (setup.tcl, floorplan.tcl,
# pdn.tcl) in flow/wmr/, so that the stage rules below serve it as they serve
# the tile.  It may add the tile's views as inputs of its own stages.
-include flow/wmr/wmr.mk

# ----------------------------------------------------------------------------
# Release 1.1: patched copy of the release 1.0 sources
# ----------------------------------------------------------------------------
# Release 1.0's RTL, testbench, model, cases and unit testbenches stay as they
# are.  The patches in eco/ (model, RTL, then testbench and cases) are applied to a copy in
# $(BUILD)/eco1/src, which the ECO's synthesis, sign-off and checks read.
ECO1_SRC      := $(BUILD)/eco1/src
ECO1_PATCHES  := $(wildcard eco/model.patch eco/rtl.patch eco/tb.patch)
ECO1_RELEASED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.v tb/*/*.sv model/*.py model/tests/*.py \
                   tests/cases/*.case tests/cases/*.py $(shell find tests/unit -type f)))

$(BUILD)/eco1/src.sig: FORCE
	$(call signature,$(ECO1_RELEASED) $(ECO1_PATCHES))

$(ECO1_SRC)/.applied: $(BUILD)/eco1/src.sig
	@echo "eco: patched copy in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl tb model $(ECO1_SRC)/
	@cp -r tests/cases tests/unit $(ECO1_SRC)/tests/
	@rm -rf $(ECO1_SRC)/model/__pycache__ $(ECO1_SRC)/model/tests/__pycache__
	@$(foreach patch,$(ECO1_PATCHES),echo "  $(patch)" && patch -s -p1 -d $(ECO1_SRC) < $(patch) &&) true
	@touch $@

eco1-src: $(ECO1_SRC)/.applied
.PHONY: eco1-src

-include flow/wmr_eco1/wmr_eco1.mk
-include flow/wmr_tile_1600/wmr_tile_1600.mk
-include flow/wmr_1600/wmr_1600.mk
-include scripts/checks.mk
-include scripts/route_gate.mk
-include scripts/wire_rings.mk
-include tests/scan/scan.mk
-include tests/latency/latency.mk

# The top reads the tile's views and GDS, so a fresh build makes them first.
ifeq ($(TILE_VIEWS),$(BUILD)/wmr_tile/views)
$(BUILD)/wmr/floorplan.sig: $(BUILD)/wmr_tile/views/wmr_tile.lef
$(BUILD)/wmr/final.gds: $(BUILD)/wmr_tile/final.gds
endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage has a signature file holding the content hashes of its inputs.
# The file is rewritten only when a hash changes, so a stage reruns only when
# the content of an input changes, whatever the time stamps say.

# $(call signature,FILES,SETTINGS)
define signature
@mkdir -p $(@D)/logs $(@D)/reports
@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

STAGE_SCRIPTS_floorplan := flow/lib/setup.tcl flow/lib/floorplan.tcl flow/lib/scan_swap.tcl
STAGE_SCRIPTS_place     := flow/lib/setup.tcl flow/lib/place.tcl flow/lib/scan_stitch.tcl \
                           flow/lib/fanout_tree.tcl flow/lib/report.tcl
STAGE_SCRIPTS_cts       := flow/lib/setup.tcl flow/lib/cts.tcl flow/lib/report.tcl \
                           tools/hooks/clock_balance.tcl
STAGE_SCRIPTS_grt       := flow/lib/setup.tcl flow/lib/grt.tcl flow/lib/report.tcl
STAGE_SCRIPTS_route     := flow/lib/setup.tcl flow/lib/route.tcl flow/lib/report.tcl \
                           tools/hooks/routed_repair.tcl
STAGE_SCRIPTS_final     := flow/lib/setup.tcl flow/lib/final.tcl flow/lib/report.tcl \
                           flow/lib/route_gate.tcl
STAGE_SCRIPTS_views     := flow/lib/setup.tcl flow/lib/abstract.tcl flow/lib/timing_view.tcl

# $(call level_rules,LEVEL)
define level_rules
$(BUILD)/$(1)/synth.sig: FORCE
	$$(call signature,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl,\
	  $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(notdir $(LIBS_SS)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sig
	@echo "synthesis: $(1)"
	@$$(call synthesis,$(1))

$(BUILD)/$(1)/floorplan.sig: $(BUILD)/$(1)/synth.v FORCE
	$$(call signature,$$< $$($(1)_SDC) $(STAGE_SCRIPTS_floorplan) $$(wildcard flow/$(1)/*.tcl))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sig
	@echo "layout: $(1) floorplan"
	@$$(call layout,$(1),flow/lib/floorplan.tcl,floorplan)

$(BUILD)/$(1)/place.sig: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call signature,$$< $$($(1)_SDC) $(STAGE_SCRIPTS_place) $$(wildcard flow/$(1)/*.tcl))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sig
	@echo "layout: $(1) place"
	@$$(call layout,$(1),flow/lib/place.tcl,place)

$(1)-synth:     $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place:     $(BUILD)/$(1)/place.odb

# EARLY_JOBS, when set, is the cores that the early run may use; unset, the
# sign-off command chooses.
$(1)-early: $(BUILD)/$(1)/place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.def $(if $(EARLY_JOBS),-j $(EARLY_JOBS))

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-early
endef

# ----------------------------------------------------------------------------
# Clock tree, routing and hand-off views
# ----------------------------------------------------------------------------
# A level whose placement writes place.odb joins these stages with
# $(eval $(call closing_rules,LEVEL)).  Each stage writes its database and
# DEF, and its reports go to reports/STAGE.*.

# $(call stage_rule,LEVEL,STAGE,PREVIOUS)
define stage_rule
$(BUILD)/$(1)/$(2).sig: $(BUILD)/$(1)/$(3).odb FORCE
	$$(call signature,$$< $$($(1)_SDC) $(STAGE_SCRIPTS_$(2)) $$(wildcard flow/$(1)/*.tcl))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sig
	@echo "layout: $(1) $(2)"
	@$$(call layout,$(1),flow/lib/$(2).tcl,$(2))

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

# $(call closing_rules,LEVEL)
define closing_rules
$(call stage_rule,$(1),cts,place)
$(call stage_rule,$(1),grt,cts)
$(call stage_rule,$(1),route,grt)
$(call stage_rule,$(1),final,route)

$(BUILD)/$(1)/reports/grt.congestion.txt: $(BUILD)/$(1)/grt.odb
	@sed -n '/Final congestion report/,/Tightest area/p' $(BUILD)/$(1)/logs/grt.log > $$@
	@grep -q 'Tightest area' $$@ || { echo "no congestion report in $(BUILD)/$(1)/logs/grt.log"; exit 1; }
	@cat $$@

$(BUILD)/$(1)/reports/route.png: $(BUILD)/$(1)/route.odb flow/lib/picture.tcl
	@echo "picture: $(1) route"
	@$$(call picture,$(1),$(BUILD)/$(1)/route.def,$$@)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/lib/gds_merge.py
	@echo "gds: $(1)"
	@$$(call gds_merge,$(1),$(BUILD)/$(1)/final.def,$$@)

$(BUILD)/$(1)/views.sig: $(BUILD)/$(1)/$(VIEW_SOURCE).odb FORCE
	$$(call signature,$$< $$($(1)_SDC) $(STAGE_SCRIPTS_views) $$(wildcard flow/$(1)/*.tcl),$(VIEW_CORNERS))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.sig
	@mkdir -p $$(@D)
	@echo "layout: $(1) abstract from $(VIEW_SOURCE)"
	@VIEW_SOURCE=$(VIEW_SOURCE) $$(call layout,$(1),flow/lib/abstract.tcl,abstract)
	@$$(foreach corner,$(VIEW_CORNERS),echo "layout: $(1) timing view $$(corner)" && \
	  VIEW_SOURCE=$(VIEW_SOURCE) VIEW_CORNER=$$(corner) \
	  $$(call layout,$(1),flow/lib/timing_view.tcl,timing_view_$$(corner)) && ) true

$(1)-picture: $(BUILD)/$(1)/reports/grt.congestion.txt $(BUILD)/$(1)/reports/route.png
$(1)-gds:     $(BUILD)/$(1)/final.gds
$(1)-views:   $(BUILD)/$(1)/views/$(1).lef

.PHONY: $(1)-picture $(1)-gds $(1)-views
endef

# ----------------------------------------------------------------------------
# Pictures and streams
# ----------------------------------------------------------------------------
# $(call picture,LEVEL,DEF,PNG)
define picture
LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) FLOW_DIR=flow/$(1) PLATFORM_DIR='$(PLATFORM_DIR)' \
TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' PICTURE_DEF=$(2) PICTURE=$(abspath $(3)) \
PICTURE_RESOLUTION=0.12 QT_QPA_PLATFORM=offscreen \
openroad -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1
endef

# The cells' layouts are merged by KLayout with the platform's layer map.
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call gds_merge,LEVEL,DEF,GDS)
define gds_merge
klayout -zz -r flow/lib/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lefs='$(TECH_LEF) $(CELL_LEFS)' -rd gds='$(CELL_GDS)' -rd def=$(2) -rd out=$(3) \
  > $(BUILD)/$(1)/logs/gds.log 2>&1 && tail -n 1 $(BUILD)/$(1)/logs/gds.log
endef

# Views come from the routed and filled database.
VIEW_SOURCE  ?= final
VIEW_CORNERS := SS TT FF

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(eval $(call closing_rules,wmr_tile))

# Short names
tile-%: wmr_tile-% ;
top-%: wmr-% ;

-include flow/handoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The tile is taken through detailed routing, and its routed netlist is
# proved equal to the RTL.
wmr_tile-ci: wmr_tile-final wmr_tile-picture wmr_tile-equiv

ci-flow: $(foreach level,$(LEVELS),$(level)-place $(level)-early)

ci:
	bash scripts/ci.sh

# Both levels of release 1.0 from the RTL to GDS, release 1.1's ECO from
# release 1.0's routed top, release 1.2's tile ECO and top, the whole
# sign-off of each and the own checks.
# The sign-off command's verdicts stand in build/signoff/.
signoff:
	bash scripts/signoff.sh

# The release runs plant every fault, whose hand-off check compares with the
# runs of make signoff in build/signoff, so they keep a folder of their own.
release:
	signoff run signoff/wmr_tile.toml --release --out $(BUILD)/signoff/release/wmr_tile
	signoff run signoff/wmr.toml --release --out $(BUILD)/signoff/release/wmr
	signoff run signoff/wmr_eco1.toml --release --out $(BUILD)/signoff/release/wmr_eco1
	signoff run signoff/wmr_tile_1600.toml --release --out $(BUILD)/signoff/release/wmr_tile_1600
	signoff run signoff/wmr_1600.toml --release --out $(BUILD)/signoff/release/wmr_1600

.PHONY: wmr_tile-ci ci signoff release

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------
help:
	@echo "make LEVEL-STAGE, LEVEL one of $(LEVELS) (tile, top), STAGE one of synth floorplan place early"
	@echo "make tile-STAGE, STAGE one of cts grt route final picture gds views equiv"
	@echo "make tile-ci       the tile through detailed routing, with the proof of its routed netlist"
	@echo "make ci-flow       every level through placement and the early sign-off run"
	@echo "make signoff       releases 1.0, 1.1 and 1.2 to GDS, the whole sign-off of each and the own checks"
	@echo "make release       the release runs of all five configurations, after make signoff"
	@echo "make wmr_tile_1600-final, wmr_1600-final   release 1.2's tile ECO and top (also -gds -views -spef -equiv -early)"
	@echo "make eco1-src      release 1.1's patched copy of the sources (wmr_eco1-final: the ECO stage)"
	@echo "make tile-spef     parasitics of a routed level for the hand-off (also top-spef)"
	@echo "make handoff       hand-off views of both levels and the ECO in BUILD/handoff (handoff-check, handoff-pins)"
	@echo "make flat-timing   setup at SS and hold at FF across both levels, with stage slack"
	@echo "make level-skew    clock skew across tile and top registers"
	@echo "make route-gate-selftest   the final stages' routing gate on clean and cut copies of the routed levels"
	@echo "make latency-tile  video latency on a routed netlist by simulation (also latency-top)"
	@echo "make tool-versions"

.PHONY: FORCE ci-flow help
FORCE:
