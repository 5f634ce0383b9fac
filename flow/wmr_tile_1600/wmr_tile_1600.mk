# ============================================================================
# wmr_tile_1600.mk : 1.6 GHz timing ECO of the routed release 1.0 tile
# ============================================================================

include tools/eco.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The ECO starts from release 1.0's routed tile and keeps the tile's own
# settings, with the grade's functional constraints.
TILE16_DIR       := $(BUILD)/wmr_tile_1600
TILE16_START     := $(BUILD)/wmr_tile/final.odb
TILE16_START_DEF := $(BUILD)/wmr_tile/final.def

wmr_tile_1600_SDC := flow/wmr_tile/wmr_tile_1600.func.sdc
wmr_tile_1600_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(wmr_tile_RTL))

# The ECO keeps release 1.0's scan chains, so the chain lengths that the
# scan check compares are those of release 1.0's placement log.
wmr_tile_1600_CHAIN_REPORT  := $(BUILD)/wmr_tile/logs/place.log
wmr_tile_1600_CHAIN_NETLIST := $(BUILD)/wmr_tile/place.v

TILE16_SCRIPTS := flow/lib/setup.tcl flow/lib/report.tcl flow/lib/timing_eco.tcl \
  scripts/stage_names.tcl flow/wmr_tile/setup.tcl flow/wmr_tile_1600/eco.tcl \
  tools/hooks/eco_repair.tcl tools/hooks/eco_settings.tcl tools/hooks/finish_route.tcl

# ----------------------------------------------------------------------------
# Threshold swaps, repair and reroute, then fill
# ----------------------------------------------------------------------------
# The stages run at a thread count of their own, so that a later target
# with fewer threads, such as the parasitics, does not build them again.
TILE16_THREADS := 8

$(TILE16_DIR)/route.sig $(TILE16_DIR)/route.odb $(TILE16_DIR)/final.sig $(TILE16_DIR)/final.odb: \
  THREADS = $(TILE16_THREADS)

$(TILE16_DIR)/route.sig: $(TILE16_START) FORCE
	$(call signature,$(TILE16_START) $(wmr_tile_1600_SDC) $(TILE16_SCRIPTS),$(THREADS))

$(TILE16_DIR)/route.odb: $(TILE16_DIR)/route.sig
	@echo "layout: wmr_tile_1600 threshold swaps, repair and reroute"
	@ECO_START=$(TILE16_START) ECO_START_DEF=$(TILE16_START_DEF) ECO_NAME=wmr_tile_1600 \
	  $(call eco_layout,wmr_tile_1600,wmr_tile,flow/wmr_tile_1600/eco.tcl,eco) \
	  || { tail -n 30 $(TILE16_DIR)/logs/eco.log; exit 1; }

$(TILE16_DIR)/final.sig: $(TILE16_DIR)/route.odb FORCE
	$(call signature,$< $(wmr_tile_1600_SDC) $(STAGE_SCRIPTS_final) flow/wmr_tile/setup.tcl,$(THREADS))

$(TILE16_DIR)/final.odb: $(TILE16_DIR)/final.sig
	@echo "layout: wmr_tile_1600 final"
	@$(call eco_layout,wmr_tile_1600,wmr_tile,flow/lib/final.tcl,final) \
	  || { tail -n 30 $(TILE16_DIR)/logs/final.log; exit 1; }

$(TILE16_DIR)/final.def $(TILE16_DIR)/final.v: $(TILE16_DIR)/final.odb

wmr_tile_1600-eco:   $(TILE16_DIR)/route.odb
wmr_tile_1600-final: $(TILE16_DIR)/final.odb

# The early run reads the database after the threshold swaps, the first
# that the ECO writes, with release 1.0's taps.
$(TILE16_DIR)/eco_vt.def: $(TILE16_DIR)/route.odb

wmr_tile_1600-early: $(TILE16_DIR)/eco_vt.def
	signoff run signoff/wmr_tile_1600.toml --early $(TILE16_DIR)/eco_vt.def $(if $(EARLY_JOBS),-j $(EARLY_JOBS))

.PHONY: wmr_tile_1600-eco wmr_tile_1600-final wmr_tile_1600-early

# ----------------------------------------------------------------------------
# Stream, views, parasitics and equivalence
# ----------------------------------------------------------------------------
$(TILE16_DIR)/final.gds: $(TILE16_DIR)/final.odb flow/lib/gds_merge.py
	@echo "gds: wmr_tile_1600"
	@$(call gds_merge,wmr_tile_1600,$(TILE16_DIR)/final.def,$@)

$(TILE16_DIR)/views.sig: $(TILE16_DIR)/final.odb FORCE
	$(call signature,$< $(wmr_tile_1600_SDC) $(STAGE_SCRIPTS_views) flow/wmr_tile/setup.tcl,$(VIEW_CORNERS))

$(TILE16_DIR)/views/wmr_tile.lef: $(TILE16_DIR)/views.sig
	@mkdir -p $(@D)
	@echo "layout: wmr_tile_1600 abstract"
	@VIEW_SOURCE=final $(call eco_layout,wmr_tile_1600,wmr_tile,flow/lib/abstract.tcl,abstract)
	@$(foreach corner,$(VIEW_CORNERS),echo "layout: wmr_tile_1600 timing view $(corner)" && \
	  VIEW_SOURCE=final VIEW_CORNER=$(corner) \
	  $(call eco_layout,wmr_tile_1600,wmr_tile,flow/lib/timing_view.tcl,timing_view_$(corner)) && ) true

$(TILE16_DIR)/spef.sig: FORCE
	$(call signature,$(TILE16_DIR)/final.odb flow/lib/spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules)

$(TILE16_DIR)/spef/wmr_tile.spef: THREADS = $(SPEF_THREADS)
$(TILE16_DIR)/spef/wmr_tile.spef: $(TILE16_DIR)/spef.sig $(TILE16_DIR)/final.odb
	@echo "layout: wmr_tile_1600 parasitics from $(TILE16_DIR)/final.odb"
	@rm -f $@ $(TILE16_DIR)/spef/wmr_tile.v
	@SPEF_DB=$(TILE16_DIR)/final.odb SPEF_DIR=$(TILE16_DIR)/spef \
	  $(call eco_layout,wmr_tile_1600,wmr_tile,flow/lib/spef.tcl,spef) \
	  || { tail -n 20 $(TILE16_DIR)/logs/spef.log; exit 1; }
	@test -s $@ && test -s $(TILE16_DIR)/spef/wmr_tile.v \
	  || { echo "spef: wmr_tile_1600 wrote no SPEF or netlist (log $(TILE16_DIR)/logs/spef.log)"; exit 1; }

# The routed netlist is proved against the patched copy of the tile's RTL,
# with release 1.0's synthesis stages as hints.
$(TILE16_DIR)/equiv.pass: $(TILE16_DIR)/final.odb $(ECO1_SRC)/.applied tools/drop_ports.py
	@echo "equivalence: wmr_tile_1600 routed netlist against the patched RTL"
	@rm -rf $(TILE16_DIR)/synth_stages && cp -r $(BUILD)/wmr_tile/synth_stages $(TILE16_DIR)/synth_stages
	@$(call eco_equivalence_job,wmr_tile_1600,wmr_tile,$(TILE16_DIR)/final.v,clk_core,,wmr_tile)
	@touch $@

wmr_tile_1600-gds:   $(TILE16_DIR)/final.gds
wmr_tile_1600-views: $(TILE16_DIR)/views/wmr_tile.lef
wmr_tile_1600-spef:  $(TILE16_DIR)/spef/wmr_tile.spef
wmr_tile_1600-equiv: $(TILE16_DIR)/equiv.pass

.PHONY: wmr_tile_1600-gds wmr_tile_1600-views wmr_tile_1600-spef wmr_tile_1600-equiv
