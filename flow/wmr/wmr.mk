# ============================================================================
# wmr.mk : top-level flow targets
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The tile is a hardened block at the top: synthesis sees only its ports, and
# the layout reads its abstract and timing views from the tile's own flow.
TILE_VIEWS ?= $(BUILD)/wmr_tile/views

WMR_TILE_BOX := $(BUILD)/wmr/wmr_tile_box.sv
WMR_SRAM_LIBS := $(foreach sram,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(LIB_DIR)/$(sram).lib)

# The design description's RTL, less the tile's own modules and the models.
WMR_DESIGN_FILES := $(if $(wildcard design.json),$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
wmr_RTL ?= $(filter-out rtl/wmr_tile%.sv rtl/wmr_eval%.sv,$(filter rtl/%,$(WMR_DESIGN_FILES))) \
  $(WMR_TILE_BOX)
wmr_SDC ?= flow/wmr/wmr.func.sdc

# Each stage reruns when the settings or its own scripts change.
WMR_SCRIPTS := flow/lib/setup.tcl flow/lib/report.tcl flow/wmr/setup.tcl flow/wmr/query.tcl
WMR_SCRIPTS_floorplan := flow/wmr/floorplan.tcl flow/wmr/scan_swap.tcl
WMR_SCRIPTS_grid      := flow/wmr/grid.tcl
WMR_SCRIPTS_place     := flow/wmr/place.tcl flow/wmr/scan_stitch.tcl flow/wmr/scan_enable.tcl \
                         flow/lib/fanout_tree.tcl
WMR_SCRIPTS_final     := flow/lib/route_gate.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The tile's port list, marked as a black box, stands in for its RTL.
$(WMR_TILE_BOX): rtl/wmr_tile.sv
	@mkdir -p $(@D)
	@{ echo '// Ports of wmr_tile from rtl/wmr_tile.sv, written by flow/wmr/wmr.mk'; \
	   echo '(* blackbox *)'; \
	   sed -n '/^module wmr_tile/,/^);/p' $<; \
	   echo 'endmodule'; } > $@

# The SRAMs' views follow the cells' own, since the first sets the time unit.
$(BUILD)/wmr/synth.v: LIBS_SS += $(WMR_SRAM_LIBS)

$(BUILD)/wmr/synth.sig: $(WMR_TILE_BOX) FORCE
	$(call signature,$(wmr_RTL) $(wmr_SDC) tools/synth.tcl,\
	  $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(notdir $(LIBS_SS)))

$(BUILD)/wmr/synth.v: $(BUILD)/wmr/synth.sig
	@echo "synthesis: wmr"
	@$(call synthesis,wmr)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Floorplan with scan swap, power grid, then placement with scan stitch.
$(BUILD)/wmr/floorplan.sig: $(BUILD)/wmr/synth.v FORCE
	$(call signature,$< $(wmr_SDC) $(WMR_SCRIPTS) $(WMR_SCRIPTS_floorplan) $(TILE_VIEWS)/wmr_tile.lef)

$(BUILD)/wmr/floorplan.odb: $(BUILD)/wmr/floorplan.sig
	@echo "layout: wmr floorplan"
	@TILE_VIEWS=$(TILE_VIEWS) $(call layout,wmr,flow/wmr/floorplan.tcl,floorplan)

$(BUILD)/wmr/grid.sig: $(BUILD)/wmr/floorplan.odb FORCE
	$(call signature,$< $(WMR_SCRIPTS) $(WMR_SCRIPTS_grid))

$(BUILD)/wmr/grid.odb: $(BUILD)/wmr/grid.sig
	@echo "layout: wmr grid"
	@TILE_VIEWS=$(TILE_VIEWS) $(call layout,wmr,flow/wmr/grid.tcl,grid)

$(BUILD)/wmr/place.sig: $(BUILD)/wmr/grid.odb FORCE
	$(call signature,$< $(wmr_SDC) $(WMR_SCRIPTS) $(WMR_SCRIPTS_place))

$(BUILD)/wmr/place.odb: $(BUILD)/wmr/place.sig
	@echo "layout: wmr place"
	@TILE_VIEWS=$(TILE_VIEWS) $(call layout,wmr,flow/wmr/place.tcl,place)

$(BUILD)/wmr/place.def: $(BUILD)/wmr/place.odb

# Clock tree, global route, detailed route and fill.  Each stage writes its
# database and DEF.
# $(call wmr_stage,STAGE,PREVIOUS)
define wmr_stage
$(BUILD)/wmr/$(1).sig: $(BUILD)/wmr/$(2).odb FORCE
	$$(call signature,$$< $(wmr_SDC) $(WMR_SCRIPTS) flow/wmr/$(1).tcl $(WMR_SCRIPTS_$(1)) flow/wmr/clock_report.tcl tools/hooks/clock_balance.tcl tools/hooks/routed_repair.tcl \
	  $(TILE_VIEWS)/wmr_tile_SS.lib $(TILE_VIEWS)/wmr_tile_FF.lib)

$(BUILD)/wmr/$(1).odb: $(BUILD)/wmr/$(1).sig
	@echo "layout: wmr $(1)"
	@TILE_VIEWS=$(TILE_VIEWS) $$(call layout,wmr,flow/wmr/$(1).tcl,$(1))

$(BUILD)/wmr/$(1).def: $(BUILD)/wmr/$(1).odb

wmr-$(1): $(BUILD)/wmr/$(1).odb
.PHONY: wmr-$(1)
endef

$(eval $(call wmr_stage,cts,place))
$(eval $(call wmr_stage,grt,cts))
$(eval $(call wmr_stage,route,grt))
$(eval $(call wmr_stage,final,route))

$(BUILD)/wmr/reports/grt.congestion.txt: $(BUILD)/wmr/grt.odb
	@sed -n '/Final congestion report/,/Tightest area/p' $(BUILD)/wmr/logs/grt.log > $@
	@grep -q 'Tightest area' $@ || { echo "no congestion report in $(BUILD)/wmr/logs/grt.log"; exit 1; }
	@cat $@

# ----------------------------------------------------------------------------
# Stream and hand-off views
# ----------------------------------------------------------------------------
# The tile's layout comes from its own flow.  The SRAMs have no layout in the
# platform and stay empty cells in the stream.
WMR_SRAM_LEFS  = $(foreach sram,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(sram).lef)
WMR_GDS_CELLS  = $(CELL_GDS) $(BUILD)/wmr_tile/final.gds
WMR_LEFS       = $(TECH_LEF) $(CELL_LEFS) $(WMR_SRAM_LEFS) $(TILE_VIEWS)/wmr_tile.lef

$(BUILD)/wmr/final.gds: $(BUILD)/wmr/final.odb flow/wmr/gds_merge.py $(BUILD)/wmr_tile/final.gds
	@echo "gds: wmr"
	@klayout -zz -r flow/wmr/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs='$(WMR_LEFS)' -rd gds='$(WMR_GDS_CELLS)' -rd empty='fakeram_256x64 fakeram7_128x64 fakeram7_256x32' \
	  -rd def=$(BUILD)/wmr/final.def -rd out=$@ > $(BUILD)/wmr/logs/gds.log 2>&1 && tail -n 1 $(BUILD)/wmr/logs/gds.log

$(BUILD)/wmr/views.sig: $(BUILD)/wmr/final.odb FORCE
	$(call signature,$< $(wmr_SDC) $(WMR_SCRIPTS) flow/wmr/views.tcl,$(VIEW_CORNERS))

$(BUILD)/wmr/views/wmr.lef: $(BUILD)/wmr/views.sig
	@mkdir -p $(@D)
	@echo "layout: wmr abstract and netlist"
	@TILE_VIEWS=$(TILE_VIEWS) VIEW_CORNER= $(call layout,wmr,flow/wmr/views.tcl,views)
	@$(foreach corner,$(VIEW_CORNERS),echo "layout: wmr timing view $(corner)" && \
	  TILE_VIEWS=$(TILE_VIEWS) VIEW_CORNER=$(corner) $(call layout,wmr,flow/wmr/views.tcl,views_$(corner)) && ) true

# ----------------------------------------------------------------------------
# Picture and bump feed points
# ----------------------------------------------------------------------------
$(BUILD)/wmr/wmr.png: $(BUILD)/wmr/place.def flow/wmr/picture.tcl
	@echo "picture: wmr"
	@LEVEL=wmr LEVEL_DIR=$(BUILD)/wmr FLOW_DIR=flow/wmr PLATFORM_DIR='$(PLATFORM_DIR)' \
	  TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' TILE_VIEWS=$(TILE_VIEWS) \
	  PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/wmr/picture.tcl > $(BUILD)/wmr/logs/picture.log 2>&1

# The README's picture, drawn from the routed top's stream
doc/layout.png: $(BUILD)/wmr/final.gds flow/wmr/layout_picture.py
	klayout -zz -r flow/wmr/layout_picture.py -rd gds=$< -rd top=wmr \
	  -rd lefs='$(WMR_SRAM_LEFS)' -rd out=$@ -rd pixels=800

# The sign-off configuration takes the grid's feed points from this file.
signoff/wmr.power.toml: $(BUILD)/wmr/grid.odb
	cp $(BUILD)/wmr/power_sources.toml $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
wmr-synth:     $(BUILD)/wmr/synth.v
wmr-floorplan: $(BUILD)/wmr/floorplan.odb
wmr-grid:      $(BUILD)/wmr/grid.odb
wmr-place:     $(BUILD)/wmr/place.odb
wmr-picture:   $(BUILD)/wmr/wmr.png $(BUILD)/wmr/reports/grt.congestion.txt
wmr-readme-picture: doc/layout.png
wmr-power:     signoff/wmr.power.toml
wmr-gds:       $(BUILD)/wmr/final.gds
wmr-views:     $(BUILD)/wmr/views/wmr.lef

# The top through detailed routing and fill, with the proof of its routed
# netlist.
wmr-ci: wmr-final wmr-picture wmr-equiv

wmr-early: $(BUILD)/wmr/place.def
	signoff run signoff/wmr.toml --early $(BUILD)/wmr/place.def -D tile_views=$(TILE_VIEWS)

.PHONY: wmr-synth wmr-floorplan wmr-grid wmr-place wmr-picture wmr-power wmr-early \
  wmr-gds wmr-views wmr-equiv wmr-ci wmr-readme-picture
