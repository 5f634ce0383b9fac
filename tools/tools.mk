# ============================================================================
# tools.mk : tool command lines and thread count
# ============================================================================

THREADS      := 8
SYNTH_EFFORT := medium

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Flops that have no scan twin (DFFHQx4 and the falling-edge and reset
# flops), latches and scan flops are barred.  The scan swap turns DFFHQNxN
# into SDFHxN after the floorplan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* ICG*

# $(call synthesis,LEVEL)
define synthesis
LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
RTL_FILES='$($(1)_RTL)' SYNTH_SDC='$($(1)_SDC)' SYNTH_LIBS='$(LIBS_SS)' \
TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SIGNOFF_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
$(GATESYN) --run-record $(BUILD)/$(1)/synth.run.json tools/synth.tcl \
  > $(BUILD)/$(1)/logs/synth.log 2>&1
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,LEVEL,SCRIPT,LOG)
define layout
LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) FLOW_DIR=flow/$(1) \
TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
LIBS_SS='$(LIBS_SS)' LIBS_TT='$(LIBS_TT)' LIBS_FF='$(LIBS_FF)' \
SDC_FILE='$($(1)_SDC)' \
ROUTED_REPAIR_HOOK=tools/hooks/routed_repair.tcl CLOCK_BALANCE_HOOK=tools/hooks/clock_balance.tcl \
$(LAYPNR) -threads $(THREADS) -no_splash -exit $(2) \
  > $(BUILD)/$(1)/logs/$(3).log 2>&1
endef

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(EQCHECK) --version
	@$(POPPY) --version

.PHONY: tool-versions

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The routed netlist is proved against a reference written from the RTL, in
# the functional mode (scan_en held at 0).  The scan outputs, which the
# RTL ties low, leave both designs.  eqcheck refuses paths through symbolic
# links and inputs in its working folder, so it runs in the real folder with
# its inputs one folder below.
EQCHECK_WALL_S := 1800
comma := ,
space := $(subst ,, )

# $(call eqcheck_job,LEVEL,NETLIST,CLOCKS[,EXTRA_LINE]), where EXTRA_LINE is one
# more line of the job file, such as the control rule of a two-clock design
define eqcheck_job
rm -rf $(BUILD)/$(1)/eqcheck && mkdir -p $(BUILD)/$(1)/eqcheck/in
$(GATESYN) ref --top $(1) $(foreach lib,$(LIBS_SS),--lib $(lib)) --remove-port scan_out \
  --findings $(BUILD)/$(1)/eqcheck/in/ref.findings -o $(BUILD)/$(1)/eqcheck/in/ref.v $($(1)_RTL) \
  > $(BUILD)/$(1)/logs/eqcheck_ref.log 2>&1
python3 tools/drop_ports.py $(2) $(BUILD)/$(1)/eqcheck/in/net.v scan_out
cp -r $(BUILD)/$(1)/synth_stages $(BUILD)/$(1)/eqcheck/in/stages
$(foreach lib,$(LIBS_SS),zcat -f $(lib) > $(BUILD)/$(1)/eqcheck/in/$(notdir $(lib:.gz=)) &&) true
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBS_SS),'in/$(notdir $(lib:.gz=))'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(3)]"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
  $(if $(4),echo "$(4)";) \
  echo "report_json: eqcheck.json"; } > $(BUILD)/$(1)/eqcheck/job.yaml
cd $(realpath $(BUILD))/$(1)/eqcheck && $(EQCHECK) --config job.yaml > ../logs/eqcheck.log 2>&1; \
  status=$$?; tail -n 5 ../logs/eqcheck.log; exit $$status
endef

$(BUILD)/wmr_tile/equiv.pass: $(BUILD)/wmr_tile/final.odb tools/drop_ports.py
	@echo "equivalence: wmr_tile routed netlist against the RTL"
	@$(call eqcheck_job,wmr_tile,$(BUILD)/wmr_tile/final.v,clk_core)
	@touch $@

# The top's routed netlist is proved with the tile as a black box on both
# sides, in the functional mode, with both clocks listed.  With two clocks
# the control rule is off, so glitches and crossings are left to the
# clock-domain crossing check.
$(BUILD)/wmr/equiv.pass: LIBS_SS += $(WMR_SRAM_LIBS)
$(BUILD)/wmr/equiv.pass: $(BUILD)/wmr/final.odb tools/drop_ports.py
	@echo "equivalence: wmr routed netlist against the RTL"
	@$(call eqcheck_job,wmr,$(BUILD)/wmr/final.v,clk_core$(comma) clk_cfg,control_rule: off)
	@touch $@

wmr_tile-equiv: $(BUILD)/wmr_tile/equiv.pass
wmr-equiv:      $(BUILD)/wmr/equiv.pass

.PHONY: wmr_tile-equiv wmr-equiv
