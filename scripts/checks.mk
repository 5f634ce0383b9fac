# ============================================================================
# checks.mk : floorplan, scan, stage slack, Vt and four-state checks
# ============================================================================

include tools/checks.mk

CHECK_THREADS := 2
CHECK_PYTHON  ?= python3
CHECK_CASES   := tests/cases/checks
CHECK_LEVELS  ?= wmr_tile wmr
CHECK_STAGE   ?= place

# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------
SRAM_LEFS := $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
SRAM_LIBS := $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(LIB_DIR)/$(macro).lib)
wmr_SDC   ?= flow/wmr/wmr.func.sdc

# The top is checked against the tile abstract that its flow read.
TILE_VIEWS ?= $(BUILD)/wmr_tile/views

wmr_tile_CHECK_LEFS ?= $(TECH_LEF) $(CELL_LEFS)
wmr_CHECK_LEFS      ?= $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_VIEWS)/wmr_tile.lef
wmr_tile_STAGE_LIBS ?=
wmr_STAGE_LIBS      ?= $(SRAM_LIBS) $(TILE_VIEWS)/wmr_tile_SS.lib

# DEF of a level at the checked stage, unless LEVEL_CHECK_DEF names another
check_def = $(or $($(1)_CHECK_DEF),$(BUILD)/$(1)/$(CHECK_STAGE).def)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# Every level is checked, and the target fails if any level fails.
floorplan-check:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(CHECK_PYTHON) scripts/floorplan_check.py --level $(level) \
	  --def $(call check_def,$(level)) --stage $(CHECK_STAGE) --limits signoff/$(level).limits.toml \
	  --lef $($(level)_CHECK_LEFS) || status=1; echo;) \
	exit $$status

# ----------------------------------------------------------------------------
# Setup slack by pipeline stage
# ----------------------------------------------------------------------------
LEVEL        ?= wmr_tile
STAGE        ?= $(CHECK_STAGE)
STAGE_DB     ?= $(BUILD)/$(LEVEL)/$(STAGE).odb
STAGE_MARGIN ?= 35
STAGE_REPORT ?= $(BUILD)/$(LEVEL)/reports/stage_slack.txt

# $(call stage_slack,LEVEL,DATABASE,STAGE,REPORT)
define stage_slack
( mkdir -p $(BUILD)/$(1)/logs $(dir $(4)) && \
  { test -f $(2) || { echo "stage slack: FAIL ($(2) missing)"; exit 1; }; } && \
  { STAGE=$(3) STAGE_DB=$(2) STAGE_MARGIN_PS=$(STAGE_MARGIN) STAGE_REPORT=$(4) \
    STAGE_LIBS='$($(1)_STAGE_LIBS)' $(call layout,$(1),scripts/stage_slack.tcl,stage_slack_$(3)); \
    status=$$?; cat $(4) 2>/dev/null || tail -n 20 $(BUILD)/$(1)/logs/stage_slack_$(3).log; exit $$status; } )
endef

stage-slack: THREADS = $(CHECK_THREADS)
stage-slack:
	@$(call stage_slack,$(LEVEL),$(STAGE_DB),$(STAGE),$(STAGE_REPORT))

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
SLVT_INPUTS ?= $(foreach level,$(CHECK_LEVELS),$(call check_def,$(level)))

slvt-share:
	@$(CHECK_PYTHON) scripts/slvt_share.py $(SLVT_INPUTS)

# ----------------------------------------------------------------------------
# Check self-test
# ----------------------------------------------------------------------------
# Each check must fail on its bad inputs, naming the expected items, and pass
# on its good ones.
check-cases:
	$(CHECK_PYTHON) scripts/check_cases.py $(CHECK_CASES)

checks-selftest: THREADS = $(CHECK_THREADS)
checks-selftest:
	@$(CHECK_PYTHON) scripts/checks_selftest.py --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS) \
	  --macro-lefs $(SRAM_LEFS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f scripts/checks.mk stage-slack-selftest
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f scripts/checks.mk xprop-selftest

SELFTEST_DIR := $(BUILD)/checks

stage-slack-selftest: BUILD := $(SELFTEST_DIR)
stage-slack-selftest: THREADS = $(CHECK_THREADS)
stage-slack-selftest: stage_test_SDC = $(CHECK_CASES)/stage_slack.sdc
stage-slack-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@$(call stage_slack,stage_test,$(CHECK_CASES)/stage_slack_good.v,route,$(SELFTEST_DIR)/stage_slack_good.txt) \
	  > $(SELFTEST_DIR)/stage_slack_good.out 2>&1 \
	  && echo "ok    stage slack good         expected pass; got pass" \
	  || { echo "WRONG stage slack good         expected pass"; cat $(SELFTEST_DIR)/stage_slack_good.out; exit 1; }
	@if $(call stage_slack,stage_test,$(CHECK_CASES)/stage_slack_bad.v,route,$(SELFTEST_DIR)/stage_slack_bad.txt) \
	  > $(SELFTEST_DIR)/stage_slack_bad.out 2>&1; then \
	  echo "WRONG stage slack bad          expected a stage below $(STAGE_MARGIN) ps; got pass"; exit 1; fi; \
	  grep -q "s2 .*below $(STAGE_MARGIN)" $(SELFTEST_DIR)/stage_slack_bad.txt \
	  && echo "ok    stage slack bad          expected s2 below $(STAGE_MARGIN) ps; got it" \
	  || { echo "WRONG stage slack bad          failed without naming s2"; cat $(SELFTEST_DIR)/stage_slack_bad.out; exit 1; }

.PHONY: floorplan-check stage-slack slvt-share check-cases checks-selftest stage-slack-selftest

# ----------------------------------------------------------------------------
# Four-state simulation after reset
# ----------------------------------------------------------------------------
# The files are the top's design description with the cell models and the
# harness.  A missing file fails the compile, which fails the check.
XPROP_DESIGN  ?= design.json
XPROP_HARNESS := tests/xprop/tb_xprop.sv
XPROP_DIR     ?= $(BUILD)/checks/xprop
XPROP_FILES   ?= $(if $(wildcard $(XPROP_DESIGN)),$(shell $(CHECK_PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(XPROP_DESIGN)),\
  $(XPROP_DESIGN)) $(wildcard tb/cells/*.v)

xprop:
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(XPROP_FILES) $(XPROP_HARNESS) > $(XPROP_DIR)/files.f
	@$(call xprop_sim,$(XPROP_DIR)/files.f,tb_xprop,$(XPROP_DIR)/sim.log); status=$$?; \
	  grep -E "xprop:|rror" $(XPROP_DIR)/sim.log | head -40; \
	  if [ $$status -ne 0 ] || ! grep -q "xprop: 0 of .* control outputs unknown" $(XPROP_DIR)/sim.log; then \
	    echo "xprop: FAIL (log $(XPROP_DIR)/sim.log)"; exit 1; fi; \
	  echo "xprop: pass"

# A stand-in top with every control output reset must pass, and one with an
# unreset vout_sof flop must fail on vout_sof alone.
xprop-selftest:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f scripts/checks.mk xprop \
	  XPROP_DIR=$(BUILD)/checks/xprop_known XPROP_FILES="rtl/wmr_pkg.sv $(CHECK_CASES)/xprop_known.sv" \
	  > $(BUILD)/checks/xprop_known.out 2>&1 \
	  && echo "ok    xprop known              expected pass; got pass" \
	  || { echo "WRONG xprop known              expected pass"; cat $(BUILD)/checks/xprop_known.out; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f scripts/checks.mk xprop \
	  XPROP_DIR=$(BUILD)/checks/xprop_unreset XPROP_FILES="rtl/wmr_pkg.sv $(CHECK_CASES)/xprop_unreset.sv" \
	  > $(BUILD)/checks/xprop_unreset.out 2>&1; then \
	  echo "WRONG xprop unreset            expected vout_sof unknown; got pass"; exit 1; fi; \
	  grep -q "xprop: 1 of" $(BUILD)/checks/xprop_unreset.out && grep -q "vout_sof unknown" $(BUILD)/checks/xprop_unreset.out \
	  && echo "ok    xprop unreset            expected vout_sof unknown; got it" \
	  || { echo "WRONG xprop unreset            failed otherwise"; cat $(BUILD)/checks/xprop_unreset.out; exit 1; }

.PHONY: xprop xprop-selftest
