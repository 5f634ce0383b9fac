# ============================================================================
# wmr_1600.mk : 1.6 GHz timing ECO of the routed release 1.1 top
# ============================================================================

include tools/eco.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The ECO starts from release 1.1's routed top, reads the grade's tile views
# and keeps the top's own settings, with the grade's functional constraints.
TOP16_DIR        := $(BUILD)/wmr_1600
TOP16_START      := $(BUILD)/wmr_eco1/final.odb
TOP16_START_DEF  := $(BUILD)/wmr_eco1/final.def
TOP16_TILE_VIEWS := $(BUILD)/wmr_tile_1600/views
TOP16_THREADS    := 8

wmr_1600_SDC := flow/wmr/wmr_1600.func.sdc
wmr_1600_RTL := $(wmr_eco1_RTL)

TOP16_SCRIPTS := flow/lib/setup.tcl flow/lib/report.tcl flow/lib/timing_eco.tcl \
  scripts/stage_names.tcl flow/wmr/setup.tcl flow/wmr/clock_report.tcl \
  flow/wmr_1600/eco.tcl flow/wmr_1600/open_ring.tcl \
  tools/hooks/eco_repair.tcl tools/hooks/eco_settings.tcl tools/hooks/finish_route.tcl

$(TOP16_DIR)/route.sig $(TOP16_DIR)/route.odb $(TOP16_DIR)/final.sig $(TOP16_DIR)/final.odb: \
  THREADS = $(TOP16_THREADS)

# ----------------------------------------------------------------------------
# Threshold swaps, repair and reroute, then fill
# ----------------------------------------------------------------------------
$(TOP16_DIR)/route.sig: $(TOP16_START) $(TOP16_TILE_VIEWS)/wmr_tile.lef FORCE
	$(call signature,$(TOP16_START) $(wmr_1600_SDC) $(TOP16_SCRIPTS) \
	  $(TOP16_TILE_VIEWS)/wmr_tile_SS.lib $(TOP16_TILE_VIEWS)/wmr_tile_FF.lib,$(THREADS))

$(TOP16_DIR)/route.odb: $(TOP16_DIR)/route.sig
	@echo "layout: wmr_1600 threshold swaps, repair and reroute"
	@ECO_START=$(TOP16_START) ECO_START_DEF=$(TOP16_START_DEF) ECO_NAME=wmr_1600 TILE_VIEWS=$(TOP16_TILE_VIEWS) \
	  $(call eco_layout,wmr_1600,wmr,flow/wmr_1600/eco.tcl,eco) \
	  || { tail -n 30 $(TOP16_DIR)/logs/eco.log; exit 1; }

$(TOP16_DIR)/final.sig: $(TOP16_DIR)/route.odb FORCE
	$(call signature,$< $(wmr_1600_SDC) $(TOP16_SCRIPTS) flow/wmr/final.tcl $(BUILD)/wmr/power_sources.toml \
	  $(TOP16_TILE_VIEWS)/wmr_tile_SS.lib,$(THREADS))

$(TOP16_DIR)/final.odb: $(TOP16_DIR)/final.sig
	@echo "layout: wmr_1600 final"
	@cp $(BUILD)/wmr/power_sources.toml $(TOP16_DIR)/power_sources.toml
	@TILE_VIEWS=$(TOP16_TILE_VIEWS) $(call eco_layout,wmr_1600,wmr,flow/wmr/final.tcl,final) \
	  || { tail -n 30 $(TOP16_DIR)/logs/final.log; exit 1; }

$(TOP16_DIR)/final.def $(TOP16_DIR)/final.v: $(TOP16_DIR)/final.odb

wmr_1600-eco:   $(TOP16_DIR)/route.odb
wmr_1600-final: $(TOP16_DIR)/final.odb

.PHONY: wmr_1600-eco wmr_1600-final

# ----------------------------------------------------------------------------
# Stream, views, parasitics and equivalence
# ----------------------------------------------------------------------------
# The top's merge with the grade's tile GDS and views
TOP16_LEFS := $(TECH_LEF) $(CELL_LEFS) $(WMR_SRAM_LEFS) $(TOP16_TILE_VIEWS)/wmr_tile.lef
TOP16_GDS_CELLS := $(CELL_GDS) $(BUILD)/wmr_tile_1600/final.gds

$(TOP16_DIR)/final.gds: $(TOP16_DIR)/final.odb flow/wmr/gds_merge.py $(BUILD)/wmr_tile_1600/final.gds
	@echo "gds: wmr_1600"
	@klayout -zz -r flow/wmr/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs='$(TOP16_LEFS)' -rd gds='$(TOP16_GDS_CELLS)' -rd empty='fakeram_256x64 fakeram7_128x64 fakeram7_256x32' \
	  -rd def=$(TOP16_DIR)/final.def -rd out=$@ > $(TOP16_DIR)/logs/gds.log 2>&1 && tail -n 1 $(TOP16_DIR)/logs/gds.log

$(TOP16_DIR)/views.sig: $(TOP16_DIR)/final.odb FORCE
	$(call signature,$< $(wmr_1600_SDC) $(WMR_SCRIPTS) flow/wmr/views.tcl,$(VIEW_CORNERS))

$(TOP16_DIR)/views/wmr.lef: $(TOP16_DIR)/views.sig
	@mkdir -p $(@D)
	@echo "layout: wmr_1600 abstract and netlist"
	@TILE_VIEWS=$(TOP16_TILE_VIEWS) VIEW_CORNER= $(call eco_layout,wmr_1600,wmr,flow/wmr/views.tcl,views)
	@$(foreach corner,$(VIEW_CORNERS),echo "layout: wmr_1600 timing view $(corner)" && \
	  TILE_VIEWS=$(TOP16_TILE_VIEWS) VIEW_CORNER=$(corner) $(call eco_layout,wmr_1600,wmr,flow/wmr/views.tcl,views_$(corner)) && ) true

$(TOP16_DIR)/spef.sig: FORCE
	$(call signature,$(TOP16_DIR)/final.odb flow/lib/spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules)

$(TOP16_DIR)/spef/wmr.spef: $(TOP16_DIR)/spef.sig $(TOP16_DIR)/final.odb
	@echo "layout: wmr_1600 parasitics from $(TOP16_DIR)/final.odb"
	@rm -f $@ $(TOP16_DIR)/spef/wmr.v
	@SPEF_DB=$(TOP16_DIR)/final.odb SPEF_DIR=$(TOP16_DIR)/spef TILE_VIEWS=$(TOP16_TILE_VIEWS) \
	  $(call eco_layout,wmr_1600,wmr,flow/lib/spef.tcl,spef) \
	  || { tail -n 20 $(TOP16_DIR)/logs/spef.log; exit 1; }
	@test -s $@ && test -s $(TOP16_DIR)/spef/wmr.v \
	  || { echo "spef: wmr_1600 wrote no SPEF or netlist (log $(TOP16_DIR)/logs/spef.log)"; exit 1; }

# The routed netlist is proved against the patched RTL, with the synthesis
# stages of release 1.1's top and of release 1.0's as hints.
$(TOP16_DIR)/equiv.pass: LIBS_SS += $(WMR_SRAM_LIBS)
$(TOP16_DIR)/equiv.pass: $(TOP16_DIR)/final.odb tools/drop_ports.py
	@echo "equivalence: wmr_1600 routed netlist against the patched RTL"
	@rm -rf $(TOP16_DIR)/synth_stages && cp -r $(BUILD)/wmr_eco1/synth_stages $(TOP16_DIR)/synth_stages
	@$(call eco_equivalence_job,wmr_1600,wmr,$(TOP16_DIR)/final.v,clk_core$(comma) clk_cfg,control_rule: off,wmr)
	@touch $@

wmr_1600-gds:   $(TOP16_DIR)/final.gds
wmr_1600-views: $(TOP16_DIR)/views/wmr.lef
wmr_1600-spef:  $(TOP16_DIR)/spef/wmr.spef
wmr_1600-equiv: $(TOP16_DIR)/equiv.pass

.PHONY: wmr_1600-gds wmr_1600-views wmr_1600-spef wmr_1600-equiv
