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
