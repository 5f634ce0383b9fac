# ============================================================================
# eco.mk : tool command lines of the functional ECO
# ============================================================================

# An ECO is a level of its own (its folder and file lists) built on another
# level's top module and flow settings: LEVEL names the module and FLOW_DIR
# the settings, while LEVEL_DIR is the ECO's folder.

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# $(call eco_synthesis,ECO,TOP)
define eco_synthesis
LEVEL=$(2) LEVEL_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
RTL_FILES='$($(1)_RTL)' SYNTH_SDC='$($(1)_SDC)' SYNTH_LIBS='$(LIBS_SS)' \
TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SIGNOFF_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
$(GATESYN) --run-record $(BUILD)/$(1)/synth.run.json tools/synth.tcl \
  > $(BUILD)/$(1)/logs/synth.log 2>&1
endef

# ----------------------------------------------------------------------------
# Layout steps on the routed database
# ----------------------------------------------------------------------------
# $(call eco_layout,ECO,TOP,SCRIPT,LOG)
define eco_layout
LEVEL=$(2) LEVEL_DIR=$(BUILD)/$(1) FLOW_DIR=flow/$(2) ECO_DIR=flow/$(1) \
TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
LIBS_SS='$(LIBS_SS)' LIBS_TT='$(LIBS_TT)' LIBS_FF='$(LIBS_FF)' \
SDC_FILE='$($(1)_SDC)' \
ROUTED_REPAIR_HOOK=tools/hooks/routed_repair.tcl CLOCK_BALANCE_HOOK=tools/hooks/clock_balance.tcl \
FINISH_ROUTE_HOOK=tools/hooks/finish_route.tcl ECO_REPAIR_HOOK=tools/hooks/eco_repair.tcl ECO_SETTINGS_HOOK=tools/hooks/eco_settings.tcl \
$(LAYPNR) -threads $(THREADS) -no_splash -exit $(3) \
  > $(BUILD)/$(1)/logs/$(4).log 2>&1
endef

# ----------------------------------------------------------------------------
# Equivalence of the ECO's routed netlist with the patched RTL
# ----------------------------------------------------------------------------
# The job is the top's (tools.mk): the tile a black box on both sides, both
# clocks listed, the control rule off, scan_en held at 0 and the scan
# outputs taken off both designs.  The routed netlist keeps the start's
# logic wherever the patch left it, so the hints are the synthesis stages of
# both the patched copy and the start.  With the patched copy's alone, the
# job ended with no answer after 1,800 s.
# $(call eco_equivalence_job,ECO,TOP,NETLIST,CLOCKS,EXTRA_LINE,START_LEVEL)
define eco_equivalence_job
rm -rf $(BUILD)/$(1)/eqcheck && mkdir -p $(BUILD)/$(1)/eqcheck/in
$(GATESYN) ref --top $(2) $(foreach lib,$(LIBS_SS),--lib $(lib)) --remove-port scan_out \
  --findings $(BUILD)/$(1)/eqcheck/in/ref.findings -o $(BUILD)/$(1)/eqcheck/in/ref.v $($(1)_RTL) \
  > $(BUILD)/$(1)/logs/eqcheck_ref.log 2>&1
python3 tools/drop_ports.py $(3) $(BUILD)/$(1)/eqcheck/in/net.v scan_out
cp -r $(BUILD)/$(1)/synth_stages $(BUILD)/$(1)/eqcheck/in/stages
cp -r $(BUILD)/$(6)/synth_stages $(BUILD)/$(1)/eqcheck/in/stages_start
$(foreach lib,$(LIBS_SS),zcat -f $(lib) > $(BUILD)/$(1)/eqcheck/in/$(notdir $(lib:.gz=)) &&) true
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBS_SS),'in/$(notdir $(lib:.gz=))'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(4)]"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages', 'in/stages_start']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
  $(if $(5),echo "$(5)";) \
  echo "report_json: eqcheck.json"; } > $(BUILD)/$(1)/eqcheck/job.yaml
cd $(realpath $(BUILD))/$(1)/eqcheck && $(EQCHECK) --config job.yaml > ../logs/eqcheck.log 2>&1; \
  status=$$?; tail -n 5 ../logs/eqcheck.log; exit $$status
endef
