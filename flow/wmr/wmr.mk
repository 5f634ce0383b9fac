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

WMR_SCRIPTS := flow/lib/setup.tcl flow/lib/report.tcl $(wildcard flow/wmr/*.tcl)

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
	$(call signature,$< $(wmr_SDC) $(WMR_SCRIPTS) $(TILE_VIEWS)/wmr_tile.lef)

$(BUILD)/wmr/floorplan.odb: $(BUILD)/wmr/floorplan.sig
	@echo "layout: wmr floorplan"
	@TILE_VIEWS=$(TILE_VIEWS) $(call layout,wmr,flow/wmr/floorplan.tcl,floorplan)

$(BUILD)/wmr/grid.sig: $(BUILD)/wmr/floorplan.odb FORCE
	$(call signature,$< $(WMR_SCRIPTS))

$(BUILD)/wmr/grid.odb: $(BUILD)/wmr/grid.sig
	@echo "layout: wmr grid"
	@TILE_VIEWS=$(TILE_VIEWS) $(call layout,wmr,flow/wmr/grid.tcl,grid)

$(BUILD)/wmr/place.sig: $(BUILD)/wmr/grid.odb FORCE
	$(call signature,$< $(wmr_SDC) $(WMR_SCRIPTS))

$(BUILD)/wmr/place.odb: $(BUILD)/wmr/place.sig
	@echo "layout: wmr place"
	@TILE_VIEWS=$(TILE_VIEWS) $(call layout,wmr,flow/wmr/place.tcl,place)

$(BUILD)/wmr/place.def: $(BUILD)/wmr/place.odb

# ----------------------------------------------------------------------------
# Picture and bump feed points
# ----------------------------------------------------------------------------
$(BUILD)/wmr/wmr.png: $(BUILD)/wmr/place.def flow/wmr/picture.tcl
	@echo "picture: wmr"
	@LEVEL=wmr LEVEL_DIR=$(BUILD)/wmr FLOW_DIR=flow/wmr PLATFORM_DIR='$(PLATFORM_DIR)' \
	  TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' TILE_VIEWS=$(TILE_VIEWS) \
	  PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/wmr/picture.tcl > $(BUILD)/wmr/logs/picture.log 2>&1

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
wmr-picture:   $(BUILD)/wmr/wmr.png
wmr-power:     signoff/wmr.power.toml

wmr-early: $(BUILD)/wmr/place.def
	signoff run signoff/wmr.toml --early $(BUILD)/wmr/place.def -D tile_views=$(TILE_VIEWS)

.PHONY: wmr-synth wmr-floorplan wmr-grid wmr-place wmr-picture wmr-power wmr-early
