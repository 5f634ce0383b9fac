# ============================================================================
# checks.mk : layout, timing, skew, Vt and four-state checks
# ============================================================================

include tools/checks.mk

CHECK_THREADS := 2
CHECK_PYTHON  ?= python3
CHECK_CASES   := tests/cases/checks
CHECK_STAGE   ?= place

# The top's checks run on release 1.0's top (wmr), on release 1.1's ECO of
# it (TOP_LEVEL=wmr_eco1) or on the 1.6 GHz grade's ECO (TOP_LEVEL=wmr_1600),
# whose netlists keep the module name wmr.  Each top is checked with its own
# tile level: release 1.0's tile (wmr_tile) under releases 1.0 and 1.1, the
# grade's tile ECO (wmr_tile_1600) under the grade.  The tile's netlists
# keep the module name wmr_tile.
TOP_LEVEL    ?= wmr
TOP_MODULE   := wmr
TILE_MODULE  := wmr_tile

wmr_1600_TILE_LEVEL := wmr_tile_1600
top_tile_level       = $(or $($(TOP_LEVEL)_TILE_LEVEL),wmr_tile)

TILE_LEVEL   ?= $(top_tile_level)
CHECK_LEVELS ?= $(TILE_LEVEL) $(TOP_LEVEL)
top_suffix    = $(if $(filter wmr,$(TOP_LEVEL)),,_$(TOP_LEVEL))$(if $(filter $(TILE_LEVEL),$(top_tile_level)),,_$(TILE_LEVEL))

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

# Units whose every register is held to the stage margin: the whole tile, and
# the top's falloff.  The self-test netlists take the top's units.
wmr_tile_STAGE_UNITS   := *
wmr_STAGE_UNITS        := u_falloff u_falloff.*
wmr_eco1_STAGE_UNITS   := $(wmr_STAGE_UNITS)
stage_test_STAGE_UNITS := $(wmr_STAGE_UNITS) u_pipe

# The ECO writes its final stage alone, and is checked against the top's
# settings and limits.
wmr_eco1_CHECK_LEFS   ?= $(wmr_CHECK_LEFS)
wmr_eco1_STAGE_LIBS   ?= $(wmr_STAGE_LIBS)
wmr_eco1_SDC          ?= $(wmr_SDC)
wmr_eco1_CHECK_DEF    ?= $(BUILD)/wmr_eco1/final.def
wmr_eco1_DESIGN       := wmr

# The grade's tile ECO is checked against the tile's settings, and the
# grade's top ECO against the top's, with the grade's tile views.  Both are
# held to the grade's limits and to release 1.0's outline.
GRADE_TILE_VIEWS := $(BUILD)/wmr_tile_1600/views

wmr_tile_1600_CHECK_LEFS   ?= $(wmr_tile_CHECK_LEFS)
wmr_tile_1600_STAGE_LIBS   ?= $(wmr_tile_STAGE_LIBS)
wmr_tile_1600_STAGE_UNITS  := $(wmr_tile_STAGE_UNITS)
wmr_tile_1600_DESIGN       := wmr_tile
wmr_tile_1600_OUTLINE_DEF  ?= $(BUILD)/wmr_tile/final.def

wmr_1600_CHECK_LEFS   ?= $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(GRADE_TILE_VIEWS)/wmr_tile.lef
wmr_1600_STAGE_LIBS   ?= $(SRAM_LIBS) $(GRADE_TILE_VIEWS)/wmr_tile_SS.lib
wmr_1600_STAGE_UNITS  := $(wmr_STAGE_UNITS)
wmr_1600_CHECK_DEF    ?= $(BUILD)/wmr_1600/final.def
wmr_1600_DESIGN       := wmr
wmr_1600_OUTLINE_DEF  ?= $(BUILD)/wmr/final.def

# DEF of a level at the checked stage, unless LEVEL_CHECK_DEF names another
check_def = $(or $($(1)_CHECK_DEF),$(BUILD)/$(1)/$(CHECK_STAGE).def)

# Design that a level's layout holds
check_design = $(or $($(1)_DESIGN),$(1))

# Limits of a level: its own file where it has one, else its design's
check_limits = $(or $(wildcard signoff/$(1).limits.toml),signoff/$(call check_design,$(1)).limits.toml)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# Every level is checked, and the target fails if any level fails.  A level
# with an outline to keep (LEVEL_OUTLINE_DEF) is also held to that DEF's die.
floorplan-check:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(CHECK_PYTHON) scripts/floorplan_check.py --level $(call check_design,$(level)) \
	  --def $(call check_def,$(level)) --stage $(CHECK_STAGE) --limits $(call check_limits,$(level)) \
	  $(if $($(level)_OUTLINE_DEF),--outline $($(level)_OUTLINE_DEF)) \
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
STAGE_SDC    ?= $($(LEVEL)_SDC)

# $(call stage_slack,LEVEL,DATABASE,STAGE,REPORT[,SDC]), with the level's own
# functional constraints unless SDC names others.  The log takes the
# report's name (stage_slack_final.log for stage_slack.txt at final).
stage_log = $(basename $(notdir $(2)))_$(1)

define stage_slack
( mkdir -p $(BUILD)/$(1)/logs $(dir $(4)) && \
  { test -f $(2) || { echo "stage slack: FAIL ($(2) missing)"; exit 1; }; } && \
  { STAGE=$(3) STAGE_DB=$(2) STAGE_MARGIN_PS=$(STAGE_MARGIN) STAGE_REPORT=$(4) STAGE_SDC='$(or $(strip $(5)),$($(1)_SDC))' \
    STAGE_LIBS='$($(1)_STAGE_LIBS)' STAGE_UNITS='$($(1)_STAGE_UNITS)' \
    $(call layout,$(1),scripts/stage_slack.tcl,$(call stage_log,$(3),$(4))); \
    status=$$?; cat $(4) 2>/dev/null || tail -n 20 $(BUILD)/$(1)/logs/$(call stage_log,$(3),$(4)).log; exit $$status; } )
endef

stage-slack: THREADS = $(CHECK_THREADS)
stage-slack:
	@$(call stage_slack,$(LEVEL),$(STAGE_DB),$(STAGE),$(STAGE_REPORT),$(STAGE_SDC))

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
# on its good ones.  A stage of the top's other pipelines below the margin is
# reported and passes.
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
	@$(call stage_slack,stage_test,$(CHECK_CASES)/stage_slack_other.v,route,$(SELFTEST_DIR)/stage_slack_other.txt) \
	  > $(SELFTEST_DIR)/stage_slack_other.out 2>&1 \
	  && awk '$$1 == "video_in" && $$3 == "s3" && $$5 < $(STAGE_MARGIN) { found = 1 } END { exit !found }' \
	    $(SELFTEST_DIR)/stage_slack_other.txt \
	  && echo "ok    stage slack other        expected pass, video_in s3 reported below $(STAGE_MARGIN) ps; got it" \
	  || { echo "WRONG stage slack other        expected pass, video_in s3 reported below $(STAGE_MARGIN) ps"; \
	       cat $(SELFTEST_DIR)/stage_slack_other.out; exit 1; }
	@if $(call stage_slack,stage_test,$(CHECK_CASES)/stage_slack_unplaced.v,route,$(SELFTEST_DIR)/stage_slack_unplaced.txt) \
	  > $(SELFTEST_DIR)/stage_slack_unplaced.out 2>&1; then \
	  echo "WRONG stage slack unplaced     expected a falloff register without a stage; got pass"; exit 1; fi; \
	  grep -q "^not placed in a stage: u_falloff.g_lane.0..u_lane.level.0.$$" $(SELFTEST_DIR)/stage_slack_unplaced.txt \
	  && grep -q "^stage slack: FAIL (1 registers of the limited units not placed in a stage" $(SELFTEST_DIR)/stage_slack_unplaced.txt \
	  && ! grep -q "below $(STAGE_MARGIN)" $(SELFTEST_DIR)/stage_slack_unplaced.txt \
	  && echo "ok    stage slack unplaced     expected u_lane.level not placed in a stage; got it" \
	  || { echo "WRONG stage slack unplaced     failed without naming u_lane.level alone"; \
	       cat $(SELFTEST_DIR)/stage_slack_unplaced.out; exit 1; }
	@if $(call stage_slack,stage_test,$(CHECK_CASES)/stage_slack_rule.v,route,$(SELFTEST_DIR)/stage_slack_rule.txt) \
	  > $(SELFTEST_DIR)/stage_slack_rule.out 2>&1; then \
	  echo "WRONG stage slack rule         expected u_falloff.u_lane s49 below $(STAGE_MARGIN) ps; got pass"; exit 1; fi; \
	  grep -q "^u_falloff.u_lane  *s49  *1 .*alpha.*below $(STAGE_MARGIN)" $(SELFTEST_DIR)/stage_slack_rule.txt \
	  && grep -q "u_falloff.u_lane s49 alpha  *1$$" $(SELFTEST_DIR)/stage_slack_rule.txt \
	  && echo "ok    stage slack rule         expected alpha placed in s49, below $(STAGE_MARGIN) ps; got it" \
	  || { echo "WRONG stage slack rule         failed without s49 of alpha below $(STAGE_MARGIN) ps"; \
	       cat $(SELFTEST_DIR)/stage_slack_rule.out; exit 1; }

.PHONY: floorplan-check stage-slack slvt-share check-cases checks-selftest stage-slack-selftest

# ----------------------------------------------------------------------------
# Four-state simulation after reset
# ----------------------------------------------------------------------------
# The files are the top's design description with the cell models and the
# harness.  A missing file fails the compile, which fails the check.  The
# ECOs' descriptions and cell models are those of the patched copy.  The
# harness runs clk_core at the period of the description's first clock
# (625 ps for the grade).
xprop_design_wmr      := design.json
xprop_design_wmr_eco1 := designs/wmr_eco1.json
xprop_design_wmr_1600 := designs/wmr_1600.json
xprop_cells_wmr       := $(wildcard tb/cells/*.v)
xprop_cells_wmr_eco1  := $(patsubst tb/%,$(ECO1_SRC)/tb/%,$(xprop_cells_wmr))
xprop_cells_wmr_1600  := $(xprop_cells_wmr_eco1)
xprop_source_wmr_eco1 := $(ECO1_SRC)/.applied
xprop_source_wmr_1600 := $(ECO1_SRC)/.applied

# $(call design_field,EXPRESSION): a field of the design description, such as
# ["files"], printed with spaces between list entries
design_field = $(shell $(CHECK_PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1]))$(1); \
  print(" ".join(map(str, value)) if isinstance(value, list) else value)' $(XPROP_DESIGN))

XPROP_DESIGN   ?= $(xprop_design_$(TOP_LEVEL))
XPROP_HARNESS  := tests/xprop/tb_xprop.sv
XPROP_DIR      ?= $(BUILD)/checks/xprop$(top_suffix)
XPROP_FILES    ?= $(if $(wildcard $(XPROP_DESIGN)),$(call design_field,["files"]),$(XPROP_DESIGN)) \
  $(xprop_cells_$(TOP_LEVEL))
XPROP_PLUSARGS ?= $(if $(wildcard $(XPROP_DESIGN)),+period_ns=$(call design_field,["clocks"][0]["period_ns"]))

xprop: $(xprop_source_$(TOP_LEVEL))
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(XPROP_FILES) $(XPROP_HARNESS) > $(XPROP_DIR)/files.f
	@$(call xprop_sim,$(XPROP_DIR)/files.f,tb_xprop,$(XPROP_DIR)/sim.log,$(XPROP_PLUSARGS)); status=$$?; \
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

# ----------------------------------------------------------------------------
# Hand-off parasitics
# ----------------------------------------------------------------------------
# Each level's routed database is extracted into build/LEVEL/spef/, with a
# netlist written in the same session.  The signature holds the database's
# hash, so the extraction is redone only when its content changes.  The
# database is hashed, not made, so that these targets never rerun a level's
# flow.
SPEF_THREADS := 4
SPEF_SOURCE  ?= final

spef_db  = $(BUILD)/$(1)/$(SPEF_SOURCE).odb
spef_out = $(BUILD)/$(1)/spef/$(1).spef

# $(call spef_rules,LEVEL)
define spef_rules
$(BUILD)/$(1)/spef.sig: FORCE
	$$(call signature,$$(call spef_db,$(1)) flow/lib/spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(SPEF_SOURCE))

$(call spef_out,$(1)): $(BUILD)/$(1)/spef.sig
	@echo "layout: $(1) parasitics from $$(call spef_db,$(1))"
	@rm -f $$@ $(BUILD)/$(1)/spef/$(1).v
	@SPEF_DB=$$(call spef_db,$(1)) SPEF_DIR=$(BUILD)/$(1)/spef TILE_VIEWS=$(TILE_VIEWS) \
	  $$(call layout,$(1),flow/lib/spef.tcl,spef) \
	  || { tail -n 20 $(BUILD)/$(1)/logs/spef.log; exit 1; }
	@test -s $$@ && test -s $(BUILD)/$(1)/spef/$(1).v \
	  || { echo "spef: $(1) wrote no SPEF or netlist (log $(BUILD)/$(1)/logs/spef.log)"; exit 1; }

$(call spef_out,$(1)): THREADS = $(SPEF_THREADS)
$(1)-spef: $(call spef_out,$(1))
.PHONY: $(1)-spef
endef

$(foreach level,wmr_tile wmr,$(eval $(call spef_rules,$(level))))

# The parasitics and netlists carry the module's name, also those that the
# ECOs' flows extract into their own folders.
top_spef          = $(BUILD)/$(TOP_LEVEL)/spef/$(TOP_MODULE).spef
top_spef_netlist  = $(BUILD)/$(TOP_LEVEL)/spef/$(TOP_MODULE).v
tile_spef         = $(BUILD)/$(TILE_LEVEL)/spef/$(TILE_MODULE).spef
tile_spef_netlist = $(BUILD)/$(TILE_LEVEL)/spef/$(TILE_MODULE).v

tile-spef: wmr_tile-spef
top-spef: wmr-spef

.PHONY: tile-spef top-spef

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------
# Both levels' netlists are linked flat, with the top's SPEF and the tile's
# read once for each copy, under the top's functional constraints.  Each
# corner runs in a session of its own, because with several corners loaded
# the timer mixes their clock latencies.  The self-tests' constraints take
# the checked constraints (FLAT_BASE_SDC) and change one thing in them.
FLAT_THREADS    := 4
FLAT_CORNERS    ?= SS FF
FLAT_SDC        ?= $($(TOP_LEVEL)_SDC)
FLAT_DIR        ?= $(BUILD)/checks/flat_timing$(top_suffix)
FLAT_PATH_COUNT ?= 10

# $(call flat_levels,TOP_LEVEL,TILE_LEVEL): netlists, SPEF and signatures
flat_levels = FLAT_TOP_NETLIST=$(BUILD)/$(1)/spef/$(TOP_MODULE).v FLAT_TOP_SPEF=$(BUILD)/$(1)/spef/$(TOP_MODULE).spef \
  FLAT_TOP_SOURCE=$(BUILD)/$(1)/spef.sig \
  FLAT_TILE_NETLIST=$(BUILD)/$(2)/spef/$(TILE_MODULE).v FLAT_TILE_SPEF=$(BUILD)/$(2)/spef/$(TILE_MODULE).spef \
  FLAT_TILE_SOURCE=$(BUILD)/$(2)/spef.sig

FLAT_INPUTS = FLAT_TOP=$(TOP_MODULE) FLAT_TILE=$(TILE_MODULE) FLAT_TOP_UNITS='$(wmr_STAGE_UNITS)' \
  $(call flat_levels,$(TOP_LEVEL),$(TILE_LEVEL))

# $(call flat_check,CHECK,DIR,SDC,CORNERS[,SETTINGS]), CHECK one of
# flat_timing and level_skew.  Every corner runs, and a corner fails when its
# session fails or its report lacks the verdict.  SETTINGS come last, so
# that they can replace the inputs.
define flat_check
( status=0; for corner in $(4); do \
  report=$(2)/$(1)_$$corner.txt; log=$(2)/$(1)_$$corner.log; \
  mkdir -p $(2); rm -f $$report; \
  echo "$(subst _, ,$(1)): $$corner, constraints $(3), reports in $(2)"; \
  $(FLAT_INPUTS) FLAT_CORNER=$$corner FLAT_DIR=$(2) SDC_FILE=$(3) MACRO_LIBS='$(SRAM_LIBS)' \
    STAGE_MARGIN_PS=$(STAGE_MARGIN) FLAT_PATH_COUNT=$(FLAT_PATH_COUNT) \
    SKEW_CLOCK=clk_core SKEW_LIMIT_PS=$(SKEW_LIMIT) $(5) \
    $(call timing_session,scripts/$(1).tcl,$$log); \
  result=$$?; \
  if grep -q "^$(subst _, ,$(1)) $$corner: " $$report 2>/dev/null; then \
    grep -E "^(annotation|registers): |^[a-z ]+ $$corner: " $$report; \
  else \
    echo "$(subst _, ,$(1)) $$corner: FAIL (no verdict; log $$log)"; tail -n 5 $$log; result=1; \
  fi; \
  [ $$result -eq 0 ] || status=1; \
done; exit $$status )
endef

flat-timing: $(top_spef) $(tile_spef)
	@$(call flat_check,flat_timing,$(FLAT_DIR),$(FLAT_SDC),$(FLAT_CORNERS))

.PHONY: flat-timing

# ----------------------------------------------------------------------------
# Clock skew across tile and top registers
# ----------------------------------------------------------------------------
# The arrival of clk_core at every register of the flat design, the tiles'
# included, judged at the slow corner against the specification's limit.
SKEW_LIMIT   ?= 120
SKEW_CORNERS ?= SS FF
SKEW_SDC     ?= $($(TOP_LEVEL)_SDC)
SKEW_DIR     ?= $(BUILD)/checks/level_skew$(top_suffix)

level-skew: $(top_spef) $(tile_spef)
	@$(call flat_check,level_skew,$(SKEW_DIR),$(SKEW_SDC),$(SKEW_CORNERS))

.PHONY: level-skew

# ----------------------------------------------------------------------------
# Self-tests of the flat checks
# ----------------------------------------------------------------------------
# Each check runs on the design and on bad inputs from tests/cases/checks.
# A test passes only when the check fails on its bad input for the reason
# put in, and where a figure moves, only when it moves from the design's by
# about the amount put in.  The design's own verdict is not judged here.
FLAT_TEST_DIR = $(BUILD)/checks/flat_selftest$(top_suffix)
SKEW_TEST_DIR = $(BUILD)/checks/skew_selftest$(top_suffix)

# $(call figure,REPORT,LINE): the first time on a verdict line, such as
# -191.9 on "setup SS: FAIL (WNS -191.9 ps, ..."
figure = "$$(sed -n 's/^$(2): [a-zA-Z]* ([A-Z ]*\([-0-9.][0-9.]*\) ps.*/\1/p' $(1))"

# $(call at_least,LOW,HIGH,MARGIN): both are numbers and HIGH - LOW >= MARGIN
at_least = awk -v low=$(strip $(1)) -v high=$(strip $(2)) 'BEGIN { exit !(low != "" && high != "" && high - low >= $(3)) }'

# $(call expect_failure,LABEL,COMMAND,OUTPUT,CONDITION,EXPECTATION)
define expect_failure
if $(2) > $(3) 2>&1; then echo "WRONG $(1) expected $(strip $(5)); got pass"; cat $(3); exit 1; fi; \
if $(4); then echo "ok    $(1) expected $(strip $(5)); got it"; \
else echo "WRONG $(1) expected $(strip $(5)); failed otherwise"; cat $(3); exit 1; fi
endef

flat-timing-selftest: $(top_spef) $(tile_spef)
	@mkdir -p $(FLAT_TEST_DIR)
	@$(call flat_check,flat_timing,$(FLAT_TEST_DIR)/design,$(FLAT_SDC),SS FF) > $(FLAT_TEST_DIR)/design.out 2>&1; \
	  grep -q "^flat timing SS: " $(FLAT_TEST_DIR)/design/flat_timing_SS.txt \
	  && grep -q "^flat timing FF: " $(FLAT_TEST_DIR)/design/flat_timing_FF.txt \
	  && echo "ok    flat timing design         expected reports at SS and FF; got them" \
	  || { echo "WRONG flat timing design         expected reports at SS and FF"; cat $(FLAT_TEST_DIR)/design.out; exit 1; }
	@$(call expect_failure,flat timing period        ,\
	  $(call flat_check,flat_timing,$(FLAT_TEST_DIR)/period,$(CHECK_CASES)/flat_timing_period.sdc,SS,\
	    FLAT_BASE_SDC=$(FLAT_SDC)),\
	  $(FLAT_TEST_DIR)/period.out,\
	  grep -q "^setup SS: FAIL" $(FLAT_TEST_DIR)/period/flat_timing_SS.txt && \
	  $(call at_least,$(call figure,$(FLAT_TEST_DIR)/period/flat_timing_SS.txt,setup SS),\
	    $(call figure,$(FLAT_TEST_DIR)/design/flat_timing_SS.txt,setup SS),190),\
	  setup SS to fail 190 ps or more below the design)
	@$(call expect_failure,flat timing hold          ,\
	  $(call flat_check,flat_timing,$(FLAT_TEST_DIR)/hold,$(CHECK_CASES)/flat_timing_hold.sdc,FF,\
	    FLAT_BASE_SDC=$(FLAT_SDC)),\
	  $(FLAT_TEST_DIR)/hold.out,\
	  grep -q "^hold FF: FAIL" $(FLAT_TEST_DIR)/hold/flat_timing_FF.txt && \
	  $(call at_least,$(call figure,$(FLAT_TEST_DIR)/hold/flat_timing_FF.txt,hold FF),\
	    $(call figure,$(FLAT_TEST_DIR)/design/flat_timing_FF.txt,hold FF),135),\
	  hold FF to fail 135 ps or more below the design)
	@awk '/^\*D_NET/ { nets++ } nets > 2000 { exit } { print }' $(tile_spef) \
	  > $(FLAT_TEST_DIR)/wmr_tile_part.spef
	@$(call expect_failure,flat timing part of a SPEF,\
	  $(call flat_check,flat_timing,$(FLAT_TEST_DIR)/part,$(FLAT_SDC),SS,FLAT_TILE_SPEF=$(FLAT_TEST_DIR)/wmr_tile_part.spef),\
	  $(FLAT_TEST_DIR)/part.out,\
	  grep -q "^flat timing SS: FAIL .*drivers of loaded nets without full parasitics" $(FLAT_TEST_DIR)/part/flat_timing_SS.txt,\
	  tile nets without parasitics)
	@$(CHECK_PYTHON) tests/faults/rename_register.py --register 'u_falloff.g_lane[0].u_lane.alpha[0]' \
	  --to 'u_falloff.g_lane[0].u_lane.held[0]' \
	  --netlist $(top_spef_netlist) $(FLAT_TEST_DIR)/unplaced.v \
	  --spef $(top_spef) $(FLAT_TEST_DIR)/unplaced.spef
	@$(call expect_failure,flat timing unplaced      ,\
	  $(call flat_check,flat_timing,$(FLAT_TEST_DIR)/unplaced,$(FLAT_SDC),SS,\
	    FLAT_TOP_NETLIST=$(FLAT_TEST_DIR)/unplaced.v FLAT_TOP_SPEF=$(FLAT_TEST_DIR)/unplaced.spef),\
	  $(FLAT_TEST_DIR)/unplaced.out,\
	  grep -q "^not placed in a stage: u_falloff.g_lane.0..u_lane.held.0." $(FLAT_TEST_DIR)/unplaced/flat_timing_SS.txt && \
	    grep -q "^flat timing SS: FAIL .*[^0-9]1 registers of the limited pipelines not placed in a stage" \
	      $(FLAT_TEST_DIR)/unplaced/flat_timing_SS.txt && \
	    ! grep -q "not placed in a stage" $(FLAT_TEST_DIR)/design/flat_timing_SS.txt,\
	  a lane output register renamed out of its stage to be the one register not placed)
	@$(call expect_failure,flat timing missing SPEF  ,\
	  $(call flat_check,flat_timing,$(FLAT_TEST_DIR)/missing,$(FLAT_SDC),SS,FLAT_TOP_SPEF=$(FLAT_TEST_DIR)/missing/$(TOP_MODULE).spef),\
	  $(FLAT_TEST_DIR)/missing.out,\
	  grep -q "no verdict" $(FLAT_TEST_DIR)/missing.out && grep -q "top_spef .* is missing" $(FLAT_TEST_DIR)/missing/flat_timing_SS.log,\
	  a failure on the missing top SPEF)

level-skew-selftest: $(top_spef) $(tile_spef)
	@mkdir -p $(SKEW_TEST_DIR)
	@$(call flat_check,level_skew,$(SKEW_TEST_DIR)/design,$(SKEW_SDC),SS,SKEW_LIMIT_PS=1000) \
	  > $(SKEW_TEST_DIR)/design.out 2>&1 \
	  && echo "ok    level skew design          expected pass under a 1000 ps limit; got pass" \
	  || { echo "WRONG level skew design          expected pass under a 1000 ps limit"; cat $(SKEW_TEST_DIR)/design.out; exit 1; }
	@$(call expect_failure,level skew slow tile      ,\
	  $(call flat_check,level_skew,$(SKEW_TEST_DIR)/tile,$(CHECK_CASES)/level_skew_tile.sdc,SS,\
	    FLAT_BASE_SDC=$(SKEW_SDC)),\
	  $(SKEW_TEST_DIR)/tile.out,\
	  grep -q "^skew SS: FAIL .* to [0-9.]* at u_tile3/" $(SKEW_TEST_DIR)/tile/level_skew_SS.txt && \
	  $(call at_least,$(call figure,$(SKEW_TEST_DIR)/design/level_skew_SS.txt,skew SS),\
	    $(call figure,$(SKEW_TEST_DIR)/tile/level_skew_SS.txt,skew SS),50),\
	  skew SS to fail 50 ps or more above the design with u_tile3 latest)
	@$(call expect_failure,level skew missing netlist,\
	  $(call flat_check,level_skew,$(SKEW_TEST_DIR)/missing,$(SKEW_SDC),SS,FLAT_TILE_NETLIST=$(SKEW_TEST_DIR)/missing/wmr_tile.v),\
	  $(SKEW_TEST_DIR)/missing.out,\
	  grep -q "no verdict" $(SKEW_TEST_DIR)/missing.out && grep -q "tile_netlist .* is missing" $(SKEW_TEST_DIR)/missing/level_skew_SS.log,\
	  a failure on the missing tile netlist)

.PHONY: flat-timing-selftest level-skew-selftest

# ----------------------------------------------------------------------------
# Self-test at the 1.6 GHz grade's period
# ----------------------------------------------------------------------------
# Release 1.1's layouts (release 1.0's tile, release 1.1's top) timed under
# the grade's functional constraints miss the stage margin at 625 ps, so the
# stage check of each level and the flat check must fail on them, naming a
# stage of the evaluator, or of the falloff in the top, below the margin.
# The flat run reads the parasitics that release 1.1's checks extracted, and
# builds nothing.
GRADE_TEST_DIR = $(BUILD)/checks/grade_selftest

# $(call below_margin,REPORT,FIELD,UNIT,STAGE): a stage line flagged below
# the margin, with the unit in field FIELD and the stage in the next ("" for
# any stage)
below_margin = awk '$$$(2) ~ /^$(3)$$/ && ($(4) == "" || $$($(2) + 1) == $(4)) && /below $(STAGE_MARGIN)$$/ \
  { found = 1 } END { exit !found }' $(1)

grade-selftest: THREADS = $(CHECK_THREADS)
grade-selftest:
	@mkdir -p $(GRADE_TEST_DIR)
	@$(call expect_failure,grade stage slack tile    ,\
	  $(call stage_slack,wmr_tile,$(BUILD)/wmr_tile/final.odb,final,$(GRADE_TEST_DIR)/stage_slack_tile.txt,\
	    $(wmr_tile_1600_SDC)),\
	  $(GRADE_TEST_DIR)/stage_slack_tile.out,\
	  grep -q "^stage slack: FAIL" $(GRADE_TEST_DIR)/stage_slack_tile.txt && \
	    grep -q "constraints $(wmr_tile_1600_SDC)$$" $(GRADE_TEST_DIR)/stage_slack_tile.txt && \
	    $(call below_margin,$(GRADE_TEST_DIR)/stage_slack_tile.txt,1,u_eval,"s2"),\
	  release 1.0's tile at 625 ps with u_eval s2 below $(STAGE_MARGIN) ps)
	@$(call expect_failure,grade stage slack top     ,\
	  $(call stage_slack,wmr_eco1,$(BUILD)/wmr_eco1/final.odb,final,$(GRADE_TEST_DIR)/stage_slack_top.txt,\
	    $(wmr_1600_SDC)),\
	  $(GRADE_TEST_DIR)/stage_slack_top.out,\
	  grep -q "^stage slack: FAIL" $(GRADE_TEST_DIR)/stage_slack_top.txt && \
	    grep -q "constraints $(wmr_1600_SDC)$$" $(GRADE_TEST_DIR)/stage_slack_top.txt && \
	    $(call below_margin,$(GRADE_TEST_DIR)/stage_slack_top.txt,1,u_falloff.*,""),\
	  release 1.1's top at 625 ps with a falloff stage below $(STAGE_MARGIN) ps)
	@$(call expect_failure,grade flat timing         ,\
	  $(call flat_check,flat_timing,$(GRADE_TEST_DIR)/flat,$(wmr_1600_SDC),SS,$(call flat_levels,wmr_eco1,wmr_tile)),\
	  $(GRADE_TEST_DIR)/flat.out,\
	  grep -q "^stage slack SS: FAIL" $(GRADE_TEST_DIR)/flat/flat_timing_SS.txt && \
	    grep -q "^database  wmr  *$(BUILD)/wmr_eco1/final.odb" $(GRADE_TEST_DIR)/flat/flat_timing_SS.txt && \
	    $(call below_margin,$(GRADE_TEST_DIR)/flat/flat_timing_SS.txt,2,u_eval,"s2"),\
	  release 1.1's layouts at 625 ps with evaluator s2 below $(STAGE_MARGIN) ps)

.PHONY: grade-selftest

# ----------------------------------------------------------------------------
# Results datasheet and integration tables
# ----------------------------------------------------------------------------
# The reports of one complete build give doc/results.rst and the generated
# tables of doc/integration.rst.  The layout runs, the whole sign-off runs and
# the revision that made the build are named on the command line, such as
#   make results RESULTS_REVISION=1006215 RESULTS_TILE_RUN=9 RESULTS_TOP_RUN=12
#     RESULTS_TILE_SIGNOFF=S9 RESULTS_TOP_SIGNOFF=S10
# and the generator refuses to run without them.
RESULTS_REVISION     ?=
RESULTS_TILE_RUN     ?=
RESULTS_TOP_RUN      ?=
RESULTS_TILE_SIGNOFF ?=
RESULTS_TOP_SIGNOFF  ?=
RESULTS_DOC          ?= doc/results.rst
RESULTS_INTEGRATION  ?= doc/integration.rst
RESULTS_TEST_DIR     := $(BUILD)/checks/results_selftest

RESULTS_RUNS = --revision '$(RESULTS_REVISION)' --tile-run '$(RESULTS_TILE_RUN)' --top-run '$(RESULTS_TOP_RUN)' \
  --tile-signoff '$(RESULTS_TILE_SIGNOFF)' --top-signoff '$(RESULTS_TOP_SIGNOFF)'

# $(call results,RESULTS,INTEGRATION[,OVERRIDES])
results = $(CHECK_PYTHON) scripts/results.py --build $(BUILD) $(RESULTS_RUNS) --results $(1) --integration $(2) $(3)

results:
	@$(call results,$(RESULTS_DOC),$(RESULTS_INTEGRATION))

# The generator must pass on the build, and fail without writing on a copy
# of one report with a stage line or a figure taken out.
results-selftest:
	@rm -rf $(RESULTS_TEST_DIR) && mkdir -p $(RESULTS_TEST_DIR)
	@cp $(RESULTS_INTEGRATION) $(RESULTS_TEST_DIR)/integration.rst
	@$(call results,$(RESULTS_TEST_DIR)/results.rst,$(RESULTS_TEST_DIR)/integration.rst) \
	  > $(RESULTS_TEST_DIR)/design.out 2>&1 \
	  && echo "ok    results design             expected pass; got pass" \
	  || { echo "WRONG results design             expected pass"; cat $(RESULTS_TEST_DIR)/design.out; exit 1; }
	@grep -v '^evaluator  *u_eval  *s5 ' $(BUILD)/checks/flat_timing/flat_timing_SS.txt \
	  > $(RESULTS_TEST_DIR)/flat_timing_SS.txt
	@stages=$$(grep -cE '^(chain|evaluator|falloff) ' $(BUILD)/checks/flat_timing/flat_timing_SS.txt); \
	$(call expect_failure,results flat stage line   ,\
	  $(call results,$(RESULTS_TEST_DIR)/flat.rst,$(RESULTS_TEST_DIR)/integration.rst,\
	    --report flat_SS=$(RESULTS_TEST_DIR)/flat_timing_SS.txt),\
	  $(RESULTS_TEST_DIR)/flat.out,\
	  grep -q "$$((stages - 1)) stage lines of the limited pipelines" $(RESULTS_TEST_DIR)/flat.out && \
	    grep -q "its verdict counts $$stages" $(RESULTS_TEST_DIR)/flat.out && \
	    test ! -e $(RESULTS_TEST_DIR)/flat.rst,\
	  a failure on evaluator s5 taken out of the flat report)
	@grep -v '^scheduler  *u_sched  *r4 ' $(BUILD)/wmr/reports/stage_slack.txt > $(RESULTS_TEST_DIR)/stage_slack.txt
	@stages=$$(grep -cE '^(flattener|scheduler|video_in|video_out) ' $(BUILD)/wmr/reports/stage_slack.txt); \
	$(call expect_failure,results level stage line  ,\
	  $(call results,$(RESULTS_TEST_DIR)/level.rst,$(RESULTS_TEST_DIR)/integration.rst,\
	    --report stage_top=$(RESULTS_TEST_DIR)/stage_slack.txt),\
	  $(RESULTS_TEST_DIR)/level.out,\
	  grep -q "$$((stages - 1)) stage lines of the other pipelines" $(RESULTS_TEST_DIR)/level.out && \
	    grep -q "it states $$stages" $(RESULTS_TEST_DIR)/level.out && \
	    test ! -e $(RESULTS_TEST_DIR)/level.rst,\
	  a failure on scheduler r4 taken out of the top's level report)
	@$(CHECK_PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  del report["figures"]["bench_max_latency_cycles"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(BUILD)/signoff/wmr/report.json $(RESULTS_TEST_DIR)/report.json
	@$(call expect_failure,results sign-off figure   ,\
	  $(call results,$(RESULTS_TEST_DIR)/figure.rst,$(RESULTS_TEST_DIR)/integration.rst,\
	    --report signoff_top=$(RESULTS_TEST_DIR)/report.json),\
	  $(RESULTS_TEST_DIR)/figure.out,\
	  grep -q "figure bench_max_latency_cycles is missing" $(RESULTS_TEST_DIR)/figure.out && \
	    test ! -e $(RESULTS_TEST_DIR)/figure.rst,\
	  a failure on the bench's latency figure taken out)
	@grep -v '^ *140 ' $(BUILD)/scan/wmr/chains.txt > $(RESULTS_TEST_DIR)/chains.txt
	@$(call expect_failure,results scan chain line   ,\
	  $(call results,$(RESULTS_TEST_DIR)/chains.rst,$(RESULTS_TEST_DIR)/integration.rst,\
	    --report chains_top=$(RESULTS_TEST_DIR)/chains.txt),\
	  $(RESULTS_TEST_DIR)/chains.out,\
	  grep -q "156 chain lines" $(RESULTS_TEST_DIR)/chains.out && \
	    grep -q "the report states 157" $(RESULTS_TEST_DIR)/chains.out && \
	    test ! -e $(RESULTS_TEST_DIR)/chains.rst,\
	  a failure on chain 140 taken out of the scan trace)

.PHONY: results results-selftest
