# ============================================================================
# wmr_1600.mk : top of the 1.6 GHz grade, placed and routed at 625 ps
# ============================================================================

include tools/eco.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The timing ECO on release 1.1's routed top missed setup in the flattener
# (runs/grade_top.rst), so the grade's top is placed and routed again from
# release 1.1's RTL with release 1.0's floorplan, grid and placement
# scripts, the grade's functional constraints and the grade's tile views.
TOP16_DIR        := $(BUILD)/wmr_1600
TOP16_TILE_VIEWS := $(BUILD)/wmr_tile_1600/views
TOP16_TILE_GDS   := $(BUILD)/wmr_tile_1600/final.gds
TOP16_THREADS    := 8

wmr_1600_SDC := flow/wmr/wmr_1600.func.sdc
wmr_1600_RTL  = $(wmr_eco1_RTL)

TOP16_SCRIPTS := $(WMR_SCRIPTS) flow/wmr/clock_report.tcl tools/hooks/clock_balance.tcl \
  tools/hooks/routed_repair.tcl flow/wmr_1600/settings.tcl
TOP16_VIEW_LIBS := $(TOP16_TILE_VIEWS)/wmr_tile_SS.lib $(TOP16_TILE_VIEWS)/wmr_tile_FF.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(TOP16_DIR)/synth.v: LIBS_SS += $(WMR_SRAM_LIBS)
$(TOP16_DIR)/synth.v: THREADS = $(TOP16_THREADS)

$(TOP16_DIR)/synth.sig: $(ECO1_SRC)/.applied $(WMR_TILE_BOX) FORCE
	$(call signature,$(wmr_1600_RTL) $(wmr_1600_SDC) tools/synth.tcl,\
	  $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(notdir $(LIBS_SS)))

$(TOP16_DIR)/synth.v: $(TOP16_DIR)/synth.sig
	@echo "synthesis: wmr_1600"
	@$(call eco_synthesis,wmr_1600,wmr)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Each stage reruns when its input database, the constraints, the top's
# scripts or the tile's timing views change.  A stage may run a script of
# the grade's own after the top's: the floorplan puts the pins back where
# release 1.0's top has them (flow/wmr_1600/pins.tcl), since the pin placer
# follows the netlist, and the route brings late port registers nearer the
# mean clock arrival (flow/wmr_1600/clock_ports.tcl).
TOP16_PINS_DEF := $(BUILD)/wmr/final.def

# $(call top16_stage,STAGE,PREVIOUS,SCRIPTS[,AFTER])
define top16_stage
$(TOP16_DIR)/$(1).sig: $(TOP16_DIR)/$(2) $(TOP16_TILE_VIEWS)/wmr_tile.lef $(if $(4),$(TOP16_PINS_DEF)) FORCE
	$$(call signature,$$< $(wmr_1600_SDC) $(TOP16_SCRIPTS) $(3) $(4) $(if $(4),$(TOP16_PINS_DEF)) \
	  $(TOP16_TILE_VIEWS)/wmr_tile.lef $(TOP16_VIEW_LIBS),$(TOP16_THREADS))

$(TOP16_DIR)/$(1).odb: $(TOP16_DIR)/$(1).sig
	@echo "layout: wmr_1600 $(1)"
	@LEVEL_SETTINGS=flow/wmr_1600/settings.tcl TILE_VIEWS=$(TOP16_TILE_VIEWS) \
	  $$(call eco_layout,wmr_1600,wmr,flow/wmr/$(1).tcl,$(1)) \
	  || { tail -n 30 $(TOP16_DIR)/logs/$(1).log; exit 1; }
$(if $(4),	@LEVEL_SETTINGS=flow/wmr_1600/settings.tcl PINS_DEF=$(TOP16_PINS_DEF) TILE_VIEWS=$(TOP16_TILE_VIEWS) $$(call eco_layout,wmr_1600,wmr,$(4),$(1)_after) \
	  || { tail -n 30 $(TOP16_DIR)/logs/$(1)_after.log; exit 1; }
	@grep -E '^(pins|clock ports):' $(TOP16_DIR)/logs/$(1)_after.log)

$(TOP16_DIR)/$(1).odb: THREADS = $(TOP16_THREADS)
$(TOP16_DIR)/$(1).def: $(TOP16_DIR)/$(1).odb

wmr_1600-$(1): $(TOP16_DIR)/$(1).odb
.PHONY: wmr_1600-$(1)
endef

$(eval $(call top16_stage,floorplan,synth.v,$(WMR_SCRIPTS_floorplan),flow/wmr_1600/pins.tcl))
$(eval $(call top16_stage,grid,floorplan.odb,$(WMR_SCRIPTS_grid)))
$(eval $(call top16_stage,place,grid.odb,$(WMR_SCRIPTS_place)))
$(eval $(call top16_stage,cts,place.odb,flow/wmr/cts.tcl))
$(eval $(call top16_stage,grt,cts.odb,flow/wmr/grt.tcl))
$(eval $(call top16_stage,route,grt.odb,flow/wmr/route.tcl,flow/wmr_1600/clock_ports.tcl))
$(eval $(call top16_stage,final,route.odb,flow/wmr/final.tcl $(WMR_SCRIPTS_final)))

$(TOP16_DIR)/final.v: $(TOP16_DIR)/final.odb

wmr_1600-synth: $(TOP16_DIR)/synth.v

wmr_1600-early: $(TOP16_DIR)/place.odb
	signoff run signoff/wmr_1600.toml --early $(TOP16_DIR)/place.def $(if $(EARLY_JOBS),-j $(EARLY_JOBS))

.PHONY: wmr_1600-synth wmr_1600-early

# ----------------------------------------------------------------------------
# Stream, views, parasitics and equivalence
# ----------------------------------------------------------------------------
# The top's merge with the grade's tile GDS and views
TOP16_LEFS       = $(TECH_LEF) $(CELL_LEFS) $(WMR_SRAM_LEFS) $(TOP16_TILE_VIEWS)/wmr_tile.lef
TOP16_GDS_CELLS  = $(CELL_GDS) $(TOP16_TILE_GDS)

$(TOP16_DIR)/final.gds: $(TOP16_DIR)/final.odb flow/wmr/gds_merge.py $(TOP16_TILE_GDS)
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

# The routed netlist is proved against release 1.1's RTL, with the grade's
# own synthesis stages as hints.
$(TOP16_DIR)/equiv.pass: LIBS_SS += $(WMR_SRAM_LIBS)
$(TOP16_DIR)/equiv.pass: THREADS = $(TOP16_THREADS)
$(TOP16_DIR)/equiv.pass: $(TOP16_DIR)/final.odb tools/drop_ports.py
	@echo "equivalence: wmr_1600 routed netlist against release 1.1's RTL"
	@$(call eco_equivalence_job,wmr_1600,wmr,$(TOP16_DIR)/final.v,clk_core$(comma) clk_cfg,control_rule: off,wmr_1600)
	@touch $@

wmr_1600-gds:   $(TOP16_DIR)/final.gds
wmr_1600-views: $(TOP16_DIR)/views/wmr.lef
wmr_1600-spef:  $(TOP16_DIR)/spef/wmr.spef
wmr_1600-equiv: $(TOP16_DIR)/equiv.pass

.PHONY: wmr_1600-gds wmr_1600-views wmr_1600-spef wmr_1600-equiv

# ----------------------------------------------------------------------------
# Timing ECO of release 1.1's routed top (the attempt that missed)
# ----------------------------------------------------------------------------
# Kept so that its record can be made again: threshold swaps, the wire
# ring opened, routed repair and hold, on release 1.1's routed top with the
# grade's tile views (flow/wmr_1600/eco.tcl), and the repair probes that
# followed it (flow/wmr_1600/eco_probe.tcl).
TOP16E_DIR       := $(BUILD)/wmr_1600_eco
TOP16E_START     := $(BUILD)/wmr_eco1/final.odb
TOP16E_START_DEF := $(BUILD)/wmr_eco1/final.def
wmr_1600_eco_SDC := $(wmr_1600_SDC)
TOP16E_SCRIPTS   := flow/lib/setup.tcl flow/lib/report.tcl flow/lib/timing_eco.tcl \
  scripts/stage_names.tcl flow/wmr/setup.tcl flow/wmr/clock_report.tcl \
  flow/wmr_1600/eco.tcl flow/lib/open_ring.tcl \
  tools/hooks/eco_repair.tcl tools/hooks/eco_settings.tcl tools/hooks/finish_route.tcl

$(TOP16E_DIR)/route.sig $(TOP16E_DIR)/route.odb $(TOP16E_DIR)/probe.txt: THREADS = $(TOP16_THREADS)

$(TOP16E_DIR)/route.sig: $(TOP16E_START) $(TOP16_TILE_VIEWS)/wmr_tile.lef FORCE
	$(call signature,$(TOP16E_START) $(wmr_1600_SDC) $(TOP16E_SCRIPTS) $(TOP16_VIEW_LIBS),$(THREADS))

$(TOP16E_DIR)/route.odb: $(TOP16E_DIR)/route.sig
	@echo "layout: wmr_1600_eco threshold swaps, repair and reroute"
	@ECO_START=$(TOP16E_START) ECO_START_DEF=$(TOP16E_START_DEF) ECO_NAME=wmr_1600_eco \
	  TILE_VIEWS=$(TOP16_TILE_VIEWS) $(call eco_layout,wmr_1600_eco,wmr,flow/wmr_1600/eco.tcl,eco) \
	  || { tail -n 30 $(TOP16E_DIR)/logs/eco.log; exit 1; }

$(TOP16E_DIR)/probe.txt: $(TOP16E_DIR)/route.odb flow/wmr_1600/eco_probe.tcl
	@echo "layout: wmr_1600_eco repair probes"
	@PROBE_DB=$< PROBE_OUT=$@ TILE_VIEWS=$(TOP16_TILE_VIEWS) \
	  $(call eco_layout,wmr_1600_eco,wmr,flow/wmr_1600/eco_probe.tcl,probe) \
	  || { tail -n 30 $(TOP16E_DIR)/logs/probe.log; exit 1; }
	@cat $@

wmr_1600_eco-route: $(TOP16E_DIR)/route.odb
wmr_1600_eco-probe: $(TOP16E_DIR)/probe.txt

.PHONY: wmr_1600_eco-route wmr_1600_eco-probe

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The README's picture of the grade's top, drawn from its routed stream
doc/layout_1600.png: $(TOP16_DIR)/final.gds flow/wmr/layout_picture.py
	klayout -zz -r flow/wmr/layout_picture.py -rd gds=$< -rd top=wmr \
	  -rd lefs='$(WMR_SRAM_LEFS)' -rd out=$@ -rd pixels=800

wmr_1600-readme-picture: doc/layout_1600.png

.PHONY: wmr_1600-readme-picture
