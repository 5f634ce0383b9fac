# ============================================================================
# wmr_eco1.mk : release 1.1 functional ECO on the routed release 1.0 top
# ============================================================================

include tools/eco.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The ECO starts from release 1.0's routed top and synthesizes the patched
# copy of the sources with the top's own script, settings and tile box.
ECO1_DIR   := $(BUILD)/wmr_eco1
ECO1_START := $(BUILD)/wmr/final.odb

ECO1_DESIGN_FILES := $(shell python3 -c \
  'import json; print(" ".join(json.load(open("designs/wmr_eco1.json"))["files"]))')
wmr_eco1_RTL := $(filter-out $(ECO1_SRC)/rtl/wmr_tile%.sv $(ECO1_SRC)/rtl/wmr_eval%.sv,\
  $(filter $(ECO1_SRC)/rtl/%,$(ECO1_DESIGN_FILES))) $(WMR_TILE_BOX)
wmr_eco1_SDC := $(wmr_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(ECO1_DIR)/synth.v: LIBS_SS += $(WMR_SRAM_LIBS)

$(ECO1_DIR)/synth.sig: $(ECO1_SRC)/.applied $(WMR_TILE_BOX) FORCE
	$(call signature,$(wmr_eco1_RTL) $(wmr_eco1_SDC) tools/synth.tcl,\
	  $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(notdir $(LIBS_SS)))

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.sig
	@echo "synthesis: wmr_eco1"
	@$(call eco_synthesis,wmr_eco1,wmr)

wmr_eco1-synth: $(ECO1_DIR)/synth.v

.PHONY: wmr_eco1-synth

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------
# Registers, macro and tile pins, clock gate enables and output ports whose
# fan-in function changed, found by comparing the two synthesized netlists
# over random patterns, and the cones that the routed top needs for them.
ECO1_PATCH      := $(ECO1_DIR)/patch/patch.tcl
ECO1_PATCH_LIBS  = $(LIBS_SS) $(WMR_SRAM_LIBS) $(TILE_VIEWS)/wmr_tile_SS.lib

$(ECO1_DIR)/patch.sig: $(ECO1_DIR)/synth.v $(BUILD)/wmr/synth.v $(BUILD)/wmr/final.v FORCE
	$(call signature,$(ECO1_DIR)/synth.v $(BUILD)/wmr/synth.v $(BUILD)/wmr/final.v \
	  flow/wmr_eco1/patch.py flow/wmr_eco1/netlist.py $(ECO1_PATCH_LIBS))

$(ECO1_PATCH): $(ECO1_DIR)/patch.sig
	@echo "eco: netlist patch"
	@mkdir -p $(@D)
	@python3 flow/wmr_eco1/patch.py --old $(BUILD)/wmr/synth.v --new $(ECO1_DIR)/synth.v \
	  --routed $(BUILD)/wmr/final.v --lib $(ECO1_PATCH_LIBS) --prefix eco1_ \
	  --tcl $@ --report $(ECO1_DIR)/patch/patch.txt > $(ECO1_DIR)/logs/patch.log 2>&1 \
	  || { tail -n 20 $(ECO1_DIR)/logs/patch.log; exit 1; }
	@cat $(ECO1_DIR)/logs/patch.log

# ----------------------------------------------------------------------------
# Edit, placement and reroute, then fill and results
# ----------------------------------------------------------------------------
# One session patches the start, places the new cells and routes the
# touched nets again, since the incremental global route follows the edits
# as they are made.  It saves edit.odb, place.odb and route.odb on the way.
# Fill, the checks, the netlist and the drop analysis are the top's own
# final step, run on the ECO's folder.
# The stages run at a thread count of their own, so that a later target
# with fewer threads, such as the parasitics, does not build them again.
ECO1_THREADS := 8

$(ECO1_DIR)/route.sig $(ECO1_DIR)/route.odb $(ECO1_DIR)/final.sig $(ECO1_DIR)/final.odb: \
  THREADS = $(ECO1_THREADS)

ECO1_SCRIPTS := flow/lib/setup.tcl flow/lib/report.tcl flow/wmr/setup.tcl flow/wmr/query.tcl \
  flow/wmr/clock_report.tcl flow/wmr_eco1/edit.tcl flow/wmr_eco1/edit_procs.tcl flow/lib/open_ring.tcl \
  tools/hooks/routed_repair.tcl tools/hooks/finish_route.tcl

$(ECO1_DIR)/route.sig: $(ECO1_START) $(ECO1_PATCH) FORCE
	$(call signature,$(ECO1_START) $(ECO1_PATCH) $(wmr_SDC) $(ECO1_SCRIPTS) \
	  $(TILE_VIEWS)/wmr_tile_SS.lib $(TILE_VIEWS)/wmr_tile_FF.lib,$(THREADS))

$(ECO1_DIR)/route.odb: $(ECO1_DIR)/route.sig
	@echo "layout: wmr_eco1 edit, place and reroute"
	@ECO_START=$(ECO1_START) ECO_PATCH=$(ECO1_PATCH) TILE_VIEWS=$(TILE_VIEWS) \
	  $(call eco_layout,wmr_eco1,wmr,flow/wmr_eco1/edit.tcl,edit) \
	  || { tail -n 30 $(ECO1_DIR)/logs/edit.log; exit 1; }

$(ECO1_DIR)/final.sig: $(ECO1_DIR)/route.odb FORCE
	$(call signature,$< $(wmr_SDC) $(ECO1_SCRIPTS) flow/wmr/final.tcl $(WMR_SCRIPTS_final) $(BUILD)/wmr/power_sources.toml,$(THREADS))

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/final.sig
	@echo "layout: wmr_eco1 final"
	@cp $(BUILD)/wmr/power_sources.toml $(ECO1_DIR)/power_sources.toml
	@TILE_VIEWS=$(TILE_VIEWS) $(call eco_layout,wmr_eco1,wmr,flow/wmr/final.tcl,final) \
	  || { tail -n 30 $(ECO1_DIR)/logs/final.log; exit 1; }

$(ECO1_DIR)/final.def $(ECO1_DIR)/final.v: $(ECO1_DIR)/final.odb

wmr_eco1-patch: $(ECO1_PATCH)
wmr_eco1-final: $(ECO1_DIR)/final.odb

.PHONY: wmr_eco1-patch wmr_eco1-final

# ----------------------------------------------------------------------------
# Stream, views, parasitics and equivalence
# ----------------------------------------------------------------------------
# The same merge as the top, with release 1.0's tile GDS.  Views, the
# netlist and the parasitics come from the top's own scripts on the ECO's
# folder.
$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.odb flow/wmr/gds_merge.py $(BUILD)/wmr_tile/final.gds
	@echo "gds: wmr_eco1"
	@klayout -zz -r flow/wmr/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs='$(WMR_LEFS)' -rd gds='$(WMR_GDS_CELLS)' -rd empty='fakeram_256x64 fakeram7_128x64 fakeram7_256x32' \
	  -rd def=$(ECO1_DIR)/final.def -rd out=$@ > $(ECO1_DIR)/logs/gds.log 2>&1 && tail -n 1 $(ECO1_DIR)/logs/gds.log

$(ECO1_DIR)/views.sig: $(ECO1_DIR)/final.odb FORCE
	$(call signature,$< $(wmr_SDC) $(WMR_SCRIPTS) flow/wmr/views.tcl,$(VIEW_CORNERS))

$(ECO1_DIR)/views/wmr.lef: $(ECO1_DIR)/views.sig
	@mkdir -p $(@D)
	@echo "layout: wmr_eco1 abstract and netlist"
	@TILE_VIEWS=$(TILE_VIEWS) VIEW_CORNER= $(call eco_layout,wmr_eco1,wmr,flow/wmr/views.tcl,views)
	@$(foreach corner,$(VIEW_CORNERS),echo "layout: wmr_eco1 timing view $(corner)" && \
	  TILE_VIEWS=$(TILE_VIEWS) VIEW_CORNER=$(corner) $(call eco_layout,wmr_eco1,wmr,flow/wmr/views.tcl,views_$(corner)) && ) true

$(ECO1_DIR)/spef.sig: FORCE
	$(call signature,$(ECO1_DIR)/final.odb flow/lib/spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules)

$(ECO1_DIR)/spef/wmr.spef: THREADS = $(SPEF_THREADS)
$(ECO1_DIR)/spef/wmr.spef: $(ECO1_DIR)/spef.sig $(ECO1_DIR)/final.odb
	@echo "layout: wmr_eco1 parasitics from $(ECO1_DIR)/final.odb"
	@rm -f $@ $(ECO1_DIR)/spef/wmr.v
	@SPEF_DB=$(ECO1_DIR)/final.odb SPEF_DIR=$(ECO1_DIR)/spef TILE_VIEWS=$(TILE_VIEWS) \
	  $(call eco_layout,wmr_eco1,wmr,flow/lib/spef.tcl,spef) \
	  || { tail -n 20 $(ECO1_DIR)/logs/spef.log; exit 1; }
	@test -s $@ && test -s $(ECO1_DIR)/spef/wmr.v \
	  || { echo "spef: wmr_eco1 wrote no SPEF or netlist (log $(ECO1_DIR)/logs/spef.log)"; exit 1; }

# The routed netlist is proved against the patched RTL as the top's is.
$(ECO1_DIR)/equiv.pass: LIBS_SS += $(WMR_SRAM_LIBS)
$(ECO1_DIR)/equiv.pass: $(ECO1_DIR)/final.odb tools/drop_ports.py
	@echo "equivalence: wmr_eco1 routed netlist against the patched RTL"
	@$(call eco_equivalence_job,wmr_eco1,wmr,$(ECO1_DIR)/final.v,clk_core$(comma) clk_cfg,control_rule: off,wmr)
	@touch $@

wmr_eco1-gds:   $(ECO1_DIR)/final.gds
wmr_eco1-views: $(ECO1_DIR)/views/wmr.lef
wmr_eco1-spef:  $(ECO1_DIR)/spef/wmr.spef
wmr_eco1-equiv: $(ECO1_DIR)/equiv.pass

.PHONY: wmr_eco1-gds wmr_eco1-views wmr_eco1-spef wmr_eco1-equiv
