# ============================================================================
# handoff.mk : hand-off views of every level and their checks
# ============================================================================

HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_ALL      := wmr_tile wmr wmr_eco1 wmr_tile_1600 wmr_1600
HANDOFF_LEVELS   ?= $(HANDOFF_ALL)
HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := $(VIEW_CORNERS)
HANDOFF_THREADS  := 4
HANDOFF_OPENROAD ?= openroad
HANDOFF_STA      ?= sta

HANDOFF_REVISION = $(shell git describe --always --dirty 2>/dev/null || echo unknown)
HANDOFF_COMMIT   = $(shell git rev-parse HEAD 2>/dev/null || echo unknown)

# ----------------------------------------------------------------------------
# Cell views of the timer
# ----------------------------------------------------------------------------
# The kit's sequential Liberty, with the clock gates' clock arcs freed of
# their condition, serves the constraints and the check.  Both read it from
# the build folder.
HANDOFF_KIT_DIR := $(BUILD)/handoff_kit

handoff_cell_libs = $(foreach lib,$(LIBS_$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_KIT_DIR)/$(notdir $(lib)),$(lib)))

$(HANDOFF_KIT_DIR)/%.lib: $(LIB_DIR)/%.lib scripts/icg_clock_arcs.awk
	@mkdir -p $(@D)
	awk -f scripts/icg_clock_arcs.awk $< > $@.new && mv $@.new $@

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------
# Release 1.1 (wmr_eco1) is an ECO of the top, so its design, views and
# constraints keep the top's name and folder.  Its views stand in a folder
# of their own, beside release 1.0's.  Release 1.2's levels (wmr_tile_1600
# and wmr_1600) keep the tile's and the top's names in the same way.
wmr_tile_HANDOFF_DESIGN      := wmr_tile
wmr_HANDOFF_DESIGN           := wmr
wmr_eco1_HANDOFF_DESIGN      := wmr
wmr_tile_1600_HANDOFF_DESIGN := wmr_tile
wmr_1600_HANDOFF_DESIGN      := wmr

wmr_tile_HANDOFF_SDC_DIR := flow/wmr_tile
wmr_HANDOFF_SDC_DIR      := flow/wmr
wmr_eco1_HANDOFF_SDC_DIR := flow/wmr

# The grade's functional SDC is its own, at 625 ps, and its shift SDC is
# release 1.0's.
wmr_tile_1600_HANDOFF_SDC_func  = $(wmr_tile_1600_SDC)
wmr_tile_1600_HANDOFF_SDC_shift = flow/wmr_tile/wmr_tile.shift.sdc
wmr_1600_HANDOFF_SDC_func       = $(wmr_1600_SDC)
wmr_1600_HANDOFF_SDC_shift      = flow/wmr/wmr.shift.sdc

# $(call handoff_mode_sdc,LEVEL,MODE): the SDC of a mode
handoff_mode_sdc = $(or $($(1)_HANDOFF_SDC_$(2)),$($(1)_HANDOFF_SDC_DIR)/$($(1)_HANDOFF_DESIGN).$(2).sdc)

wmr_tile_HANDOFF_RELEASE      := release 1.0
wmr_HANDOFF_RELEASE           := release 1.0
wmr_eco1_HANDOFF_RELEASE      := release 1.1, a functional ECO of the routed release 1.0 top
wmr_tile_1600_HANDOFF_RELEASE := release 1.2, the 1.6 GHz grade, a timing ECO of the routed release 1.0 tile
wmr_1600_HANDOFF_RELEASE      := release 1.2, the 1.6 GHz grade, placed and routed again at 625 ps from the RTL of release 1.1

# The top reads the SRAMs by their typical view and the tiles by the tile's
# hand-off Liberty of the same corner, as an integrator does.
wmr_tile_HANDOFF_LEFS      = $(TECH_LEF) $(CELL_LEFS)
wmr_HANDOFF_LEFS           = $(TECH_LEF) $(CELL_LEFS) $(WMR_SRAM_LEFS) $(TILE_VIEWS)/wmr_tile.lef
wmr_eco1_HANDOFF_LEFS      = $(wmr_HANDOFF_LEFS)
wmr_tile_1600_HANDOFF_LEFS = $(TECH_LEF) $(CELL_LEFS)
wmr_1600_HANDOFF_LEFS      = $(TECH_LEF) $(CELL_LEFS) $(WMR_SRAM_LEFS) $(TOP16_TILE_VIEWS)/wmr_tile.lef

# $(call LEVEL_handoff_macro_libs,CORNER)
wmr_tile_handoff_macro_libs      =
wmr_handoff_macro_libs           = $(WMR_SRAM_LIBS) $(HANDOFF_DIR)/wmr_tile/wmr_tile_$(1).lib
wmr_eco1_handoff_macro_libs      = $(call wmr_handoff_macro_libs,$(1))
wmr_tile_1600_handoff_macro_libs =
wmr_1600_handoff_macro_libs      = $(WMR_SRAM_LIBS) $(HANDOFF_DIR)/wmr_tile_1600/wmr_tile_$(1).lib

wmr_tile_HANDOFF_MACROS      =
wmr_HANDOFF_MACROS           = the tile layout and the SRAMs as empty cells
wmr_eco1_HANDOFF_MACROS      = the tile layout of release 1.0 and the SRAMs as empty cells
wmr_tile_1600_HANDOFF_MACROS =
wmr_1600_HANDOFF_MACROS      = the tile layout of release 1.2 and the SRAMs as empty cells

# The ECO must keep every pin of the release 1.0 top.  The grade is a
# drop-in replacement, so its tile and top keep release 1.0's pins, size
# and obstructions.
wmr_eco1_HANDOFF_PINS_OF      := wmr
wmr_tile_1600_HANDOFF_PINS_OF := wmr_tile
wmr_1600_HANDOFF_PINS_OF      := wmr
wmr_tile_1600_HANDOFF_KEEPS   := obstructions
wmr_1600_HANDOFF_KEEPS        := obstructions

# $(call handoff_base,LEVEL): the hand-off folder and file name stem
handoff_base = $(HANDOFF_DIR)/$(1)/$($(1)_HANDOFF_DESIGN)

# Views from the level's own flow: stream, abstract and Liberty
handoff_views = $(addprefix $(call handoff_base,$(1)),.gds .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

# Views of the hand-off extraction and the timer
handoff_timing = $(addprefix $(call handoff_base,$(1)),.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode)_$(corner).sdc)))

# ----------------------------------------------------------------------------
# Views of a level
# ----------------------------------------------------------------------------
# The stream, abstract and Liberty come from the existing rules of each
# level.  Parasitics and netlist come from one extraction of the routed DEF
# with the platform's via resistance, done as the sign-off run does it, so
# that the check below reads what sign-off read.
# $(call handoff_rules,LEVEL,DESIGN)
define handoff_rules
$(HANDOFF_DIR)/$(1)/$(2).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2).lef: $(BUILD)/$(1)/views/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)_%.lib: $(BUILD)/$(1)/views/$(2).lef
	@mkdir -p $$(@D)
	@test -s $(BUILD)/$(1)/views/$(2)_$$*.lib || { echo "handoff: no $(2)_$$*.lib in $(BUILD)/$(1)/views"; exit 1; }
	cp $(BUILD)/$(1)/views/$(2)_$$*.lib $$@

$(BUILD)/$(1)/handoff/$(2).spef: $(BUILD)/$(1)/final.def flow/lib/handoff_spef.tcl $$($(1)_HANDOFF_LEFS)
	@echo "extraction: $(1) hand-off parasitics from $(BUILD)/$(1)/final.def"
	@rm -f $$@ $(BUILD)/$(1)/handoff/$(2).v
	@mkdir -p $(BUILD)/$(1)/logs
	@HANDOFF_DESIGN=$(2) HANDOFF_DIR=$(BUILD)/$(1)/handoff HANDOFF_DEF=$(BUILD)/$(1)/final.def \
	  HANDOFF_LEFS='$$($(1)_HANDOFF_LEFS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	  $(HANDOFF_OPENROAD) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit flow/lib/handoff_spef.tcl \
	  > $(BUILD)/$(1)/logs/handoff_spef.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/handoff_spef.log; exit 1; }
	@test -s $$@ && test -s $(BUILD)/$(1)/handoff/$(2).v \
	  || { echo "handoff: $(1) wrote no SPEF or netlist (log $(BUILD)/$(1)/logs/handoff_spef.log)"; exit 1; }

$(BUILD)/$(1)/handoff/$(2).v: $(BUILD)/$(1)/handoff/$(2).spef

$(HANDOFF_DIR)/$(1)/$(2)_%.spef: $(BUILD)/$(1)/handoff/$(2).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2).v: $(BUILD)/$(1)/handoff/$(2).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/MANIFEST: $(call handoff_views,$(1)) $(call handoff_timing,$(1)) scripts/handoff_manifest.py FORCE
	@python3 scripts/handoff_manifest.py --level $(1) --design $(2) --folder $(HANDOFF_DIR)/$(1) \
	  --release '$$($(1)_HANDOFF_RELEASE)' --revision '$$(HANDOFF_REVISION)' --commit '$$(HANDOFF_COMMIT)' \
	  --database $(BUILD)/$(1)/final.odb --macros '$$($(1)_HANDOFF_MACROS)' --output $$@ \
	  $$(notdir $(call handoff_views,$(1)) $(call handoff_timing,$(1)))

$(1)-handoff: $(HANDOFF_DIR)/$(1)/MANIFEST
.PHONY: $(1)-handoff
endef

# Each mode's SDC is resolved at each corner by the timer, from the
# hand-off netlist and SPEF, and must name no file.
# $(call handoff_sdc_rule,LEVEL,DESIGN,MODE,CORNER)
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(2).$(3)_$(4).sdc: $(call handoff_mode_sdc,$(1),$(3)) scripts/handoff_sdc.tcl \
  $(HANDOFF_DIR)/$(1)/$(2).v $(HANDOFF_DIR)/$(1)/$(2)_$(4).spef $(call $(1)_handoff_macro_libs,$(4)) \
  $(call handoff_cell_libs,$(4))
	@echo "timer: $(1) $(3) constraints at $(4)"
	@mkdir -p $(BUILD)/$(1)/logs
	@HANDOFF_DESIGN=$(2) HANDOFF_CORNER=$(4) HANDOFF_MODE_SDC=$$< HANDOFF_SDC=$$@ \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(2).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(2)_$(4).spef \
	  HANDOFF_MACRO_LIBS='$(call $(1)_handoff_macro_libs,$(4))' LIBS_$(4)='$(call handoff_cell_libs,$(4))' \
	  $(HANDOFF_STA) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	  > $(BUILD)/$(1)/logs/handoff_sdc_$(3)_$(4).log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(BUILD)/$(1)/logs/handoff_sdc_$(3)_$(4).log; exit 1; }
	@if grep -n -E '^\s*(source|include|read_[a-z_]+)\s|/(opt|work|var|tmp|home)/' $$@; then \
	  echo "handoff: $$@ names a file"; rm -f $$@; exit 1; fi
endef

# Rules stand for every level, so that a run restricted by HANDOFF_LEVELS
# still finds the tile's views that the tops read.
$(foreach level,$(HANDOFF_ALL),$(eval $(call handoff_rules,$(level),$($(level)_HANDOFF_DESIGN)))\
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc_rule,$(level),$($(level)_HANDOFF_DESIGN),$(mode),$(corner))))))

# Each top's constraints are resolved against its tile's hand-off views.
$(HANDOFF_DIR)/wmr/MANIFEST: $(HANDOFF_DIR)/wmr_tile/MANIFEST
$(HANDOFF_DIR)/wmr_eco1/MANIFEST: $(HANDOFF_DIR)/wmr_tile/MANIFEST
$(HANDOFF_DIR)/wmr_1600/MANIFEST: $(HANDOFF_DIR)/wmr_tile_1600/MANIFEST

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/MANIFEST)
	@cat $^

.PHONY: handoff

# ----------------------------------------------------------------------------
# Hand-off timing check
# ----------------------------------------------------------------------------
# Each level is timed from its hand-off views alone, in a new timer session
# for each mode and corner, and its worst setup and hold slack must lie
# within 1 ps of the sign-off run's figures.  That run must have judged the
# routed DEF that the views come from, by its hash in the report.
HANDOFF_CHECK_DIR     ?= $(BUILD)/checks/handoff
HANDOFF_CHECK_CORNERS := SS FF
HANDOFF_TOLERANCE_PS  := 1
HANDOFF_SIGNOFF_DIR   ?= $(BUILD)/signoff

# $(call handoff_session,LEVEL,VIEWS,DIR,MODE,CORNER[,SETTINGS])
define handoff_session
HANDOFF_LEVEL=$(1) HANDOFF_DESIGN=$($(1)_HANDOFF_DESIGN) HANDOFF_MODE=$(4) HANDOFF_CORNER=$(5) \
  HANDOFF_FIGURES=$(3)/$(1)_$(4)_$(5).txt HANDOFF_NETLIST=$(2)/$($(1)_HANDOFF_DESIGN).v \
  HANDOFF_SPEF=$(2)/$($(1)_HANDOFF_DESIGN)_$(5).spef HANDOFF_SDC=$(2)/$($(1)_HANDOFF_DESIGN).$(4)_$(5).sdc \
  HANDOFF_MACRO_LIBS='$(call $(1)_handoff_macro_libs,$(5))' \
  LIBS_$(5)='$(call handoff_cell_libs,$(5))' $(6) \
  $(HANDOFF_STA) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_check.tcl \
  > $(3)/$(1)_$(4)_$(5).log 2>&1 \
  || { echo "handoff check: $(1) $(4) $(5) session failed (log $(3)/$(1)_$(4)_$(5).log)"; \
       grep -m 1 -E '^Error' $(3)/$(1)_$(4)_$(5).log; status=1; };
endef

# Release 1.2's levels also hold each Liberty view to the operating point
# of its corner, as the kit's cells give it, and the top's tile Liberty to
# the file that the top's sign-off run read.  Releases 1.0 and 1.1 keep the
# check that they were handed off with.
HANDOFF_LIBERTY_LEVELS := wmr_tile_1600 wmr_1600

# $(call handoff_liberty,LEVEL,VIEWS): the Liberty arguments of the comparison
handoff_liberty = $(if $(filter $(1),$(HANDOFF_LIBERTY_LEVELS)),\
  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(2)/$($(1)_HANDOFF_DESIGN)_$(corner).lib \
    --kit-liberty $(corner)=$(filter %_SEQ_RVT_$(corner)_nldm_220123.lib,$(LIBS_$(corner))) \
    $(addprefix --macro-liberty ,$(filter $(HANDOFF_DIR)/%,$(call $(1)_handoff_macro_libs,$(corner))))))

# $(call handoff_check,LEVEL,VIEWS,DIR,REPORT[,SETTINGS]): every session
# runs, and the level fails when a session fails or a figure is missing or
# off.  SETTINGS come last, so that they can replace the inputs.  Only the
# level's own results are removed first, since one level's name can begin
# another's.
handoff_results = $(2)/$(1).txt $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(2)/$(1)_$(mode)_$(corner).txt))

define handoff_check
( status=0; mkdir -p $(3); rm -f $(call handoff_results,$(1),$(3)); \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
    echo "handoff check: $(1) $(mode) $(corner)"; $(call handoff_session,$(1),$(2),$(3),$(mode),$(corner),$(5)))) \
  python3 scripts/handoff_compare.py --level $(1) --signoff $(4) --layout $(BUILD)/$(1)/final.def \
    --tolerance-ps $(HANDOFF_TOLERANCE_PS) --output $(3)/$(1).txt $(call handoff_liberty,$(1),$(2)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(3)/$(1)_$(mode)_$(corner).txt)) \
    || status=1; \
  exit $$status )
endef

# ----------------------------------------------------------------------------
# Pins of an ECO against its start
# ----------------------------------------------------------------------------
# An ECO level names the level whose abstract it must keep in
# LEVEL_HANDOFF_PINS_OF.  Every pin (name, direction, use, layers and
# shapes) and the macro's size and origin are compared, and any difference
# fails.  LEVEL_HANDOFF_KEEPS adds the obstructions.
HANDOFF_PIN_LEVELS = $(foreach level,$(HANDOFF_LEVELS),$(if $($(level)_HANDOFF_PINS_OF),$(level)))

# $(call handoff_pins,LEVEL,REFERENCE_LEF,LEF,MACRO,REPORT[,KEEPS])
handoff_pins = python3 scripts/handoff_pins.py --level $(1) --reference $(2) --lef $(3) --macro $(4) \
  --output $(5)$(foreach part,$(6), --keep $(part))

# $(call handoff_pin_check,LEVEL)
handoff_pin_check = $(call handoff_pins,$(1),$(call handoff_base,$($(1)_HANDOFF_PINS_OF)).lef,\
  $(call handoff_base,$(1)).lef,$($(1)_HANDOFF_DESIGN),$(HANDOFF_CHECK_DIR)/$(1)_pins.txt,$($(1)_HANDOFF_KEEPS))

handoff_pin_lefs = $(foreach level,$(HANDOFF_PIN_LEVELS),\
  $(call handoff_base,$(level)).lef $(call handoff_base,$($(level)_HANDOFF_PINS_OF)).lef)

handoff-pins: $(handoff_pin_lefs) scripts/handoff_pins.py
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	$(foreach level,$(HANDOFF_PIN_LEVELS),$(call handoff_pin_check,$(level)) || status=1; echo;) \
	exit $$status

.PHONY: handoff-pins

# ----------------------------------------------------------------------------
# Whole hand-off check
# ----------------------------------------------------------------------------
# Timing of every level, then the pins of every ECO, all run before the
# verdict.
handoff-check: handoff $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call handoff_cell_libs,$(corner))) \
  $(handoff_pin_lefs) scripts/handoff_pins.py
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_check,$(level),$(HANDOFF_DIR)/$(level),$(HANDOFF_CHECK_DIR),\
	  $(HANDOFF_SIGNOFF_DIR)/$(level)/report.json) || status=1; echo;) \
	$(foreach level,$(HANDOFF_PIN_LEVELS),$(call handoff_pin_check,$(level)) || status=1; echo;) \
	exit $$status

.PHONY: handoff-check

# ----------------------------------------------------------------------------
# Check self-test
# ----------------------------------------------------------------------------
# The check runs on the tile's functional mode at SS, on its hand-off views
# and on cases made from them.  Each bad case must fail for the reason put
# in: a clock 10 ps short, a SPEF cut after 2,000 nets, a missing SPEF, a
# sign-off report without the figure, one cut short and one of another
# layout.
HANDOFF_TEST_DIR    := $(BUILD)/checks/handoff_selftest
HANDOFF_TEST_VIEWS  := $(HANDOFF_DIR)/wmr_tile
HANDOFF_TEST_REPORT := $(HANDOFF_SIGNOFF_DIR)/wmr_tile/report.json

# $(call handoff_case,NAME): a case folder with links to the tile's views
handoff_case = rm -rf $(HANDOFF_TEST_DIR)/$(1) && mkdir -p $(HANDOFF_TEST_DIR)/$(1)/views && \
  ln -s $(abspath $(HANDOFF_TEST_VIEWS))/* $(HANDOFF_TEST_DIR)/$(1)/views/

# $(call handoff_test,NAME[,REPORT])
handoff_test = $(call handoff_check,wmr_tile,$(HANDOFF_TEST_DIR)/$(1)/views,$(HANDOFF_TEST_DIR)/$(1),$(or $(2),$(HANDOFF_TEST_REPORT)))

handoff-check-selftest: HANDOFF_MODES := func
handoff-check-selftest: HANDOFF_CHECK_CORNERS := SS
handoff-check-selftest: $(HANDOFF_DIR)/wmr_tile/MANIFEST $(call handoff_cell_libs,SS)
	@mkdir -p $(HANDOFF_TEST_DIR)
	@$(call handoff_case,design)
	@$(call handoff_test,design) > $(HANDOFF_TEST_DIR)/design.out 2>&1 \
	  && echo "ok    handoff design           expected pass; got pass" \
	  || { echo "WRONG handoff design           expected pass"; cat $(HANDOFF_TEST_DIR)/design.out; exit 1; }
	@$(call handoff_case,period) && rm $(HANDOFF_TEST_DIR)/period/views/wmr_tile.func_SS.sdc && \
	  sed 's/^create_clock -name clk_core -period 673\.0* /create_clock -name clk_core -period 663.000000 /' \
	  $(HANDOFF_TEST_VIEWS)/wmr_tile.func_SS.sdc > $(HANDOFF_TEST_DIR)/period/views/wmr_tile.func_SS.sdc && \
	  grep -q "^create_clock -name clk_core -period 663.000000 " $(HANDOFF_TEST_DIR)/period/views/wmr_tile.func_SS.sdc
	@$(call expect_failure,handoff shortened clock   ,$(call handoff_test,period),$(HANDOFF_TEST_DIR)/period.out,\
	  grep -E -q "fault: setup_slack_func_SS_ns -(9\.9|10\.0)[0-9]* ps from sign-off" $(HANDOFF_TEST_DIR)/period/wmr_tile.txt,\
	  setup SS 10 ps below sign-off)
	@$(call handoff_case,cut) && rm $(HANDOFF_TEST_DIR)/cut/views/wmr_tile_SS.spef && \
	  awk '/^\*D_NET/ { nets++ } nets > 2000 { exit } { print }' $(HANDOFF_TEST_VIEWS)/wmr_tile_SS.spef \
	  > $(HANDOFF_TEST_DIR)/cut/views/wmr_tile_SS.spef
	@$(call expect_failure,handoff cut SPEF          ,$(call handoff_test,cut),$(HANDOFF_TEST_DIR)/cut.out,\
	  grep -q "fault: func SS: [0-9]* drivers of loaded nets without parasitics" $(HANDOFF_TEST_DIR)/cut/wmr_tile.txt,\
	  loaded nets without parasitics)
	@$(call handoff_case,missing) && rm $(HANDOFF_TEST_DIR)/missing/views/wmr_tile_SS.spef
	@$(call expect_failure,handoff missing SPEF      ,$(call handoff_test,missing),$(HANDOFF_TEST_DIR)/missing.out,\
	  grep -q "wmr_tile_SS.spef is missing or empty" $(HANDOFF_TEST_DIR)/missing/wmr_tile_func_SS.log && \
	  grep -q "fault: .*wmr_tile_func_SS.txt is missing" $(HANDOFF_TEST_DIR)/missing/wmr_tile.txt,\
	  a failed session and no figures)
	@$(call handoff_case,figure) && python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  del report["figures"]["setup_slack_func_SS_ns"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(HANDOFF_TEST_REPORT) $(HANDOFF_TEST_DIR)/figure/report.json
	@$(call expect_failure,handoff missing figure    ,$(call handoff_test,figure,$(HANDOFF_TEST_DIR)/figure/report.json),\
	  $(HANDOFF_TEST_DIR)/figure.out,\
	  grep -q "fault: sign-off report has no setup_slack_func_SS_ns" $(HANDOFF_TEST_DIR)/figure/wmr_tile.txt,\
	  no sign-off figure for setup SS)
	@$(call handoff_case,unparsed) && head -c 2000 $(HANDOFF_TEST_REPORT) > $(HANDOFF_TEST_DIR)/unparsed/report.json
	@$(call expect_failure,handoff unparsed report   ,$(call handoff_test,unparsed,$(HANDOFF_TEST_DIR)/unparsed/report.json),\
	  $(HANDOFF_TEST_DIR)/unparsed.out,\
	  grep -q "fault: sign-off report .* unread" $(HANDOFF_TEST_DIR)/unparsed/wmr_tile.txt,\
	  an unread sign-off report)
	@$(call handoff_case,layout) && python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"]["build/wmr_tile/final.def"] = "0" * 64; json.dump(report, open(sys.argv[2], "w"))' \
	  $(HANDOFF_TEST_REPORT) $(HANDOFF_TEST_DIR)/layout/report.json
	@$(call expect_failure,handoff other layout      ,$(call handoff_test,layout,$(HANDOFF_TEST_DIR)/layout/report.json),\
	  $(HANDOFF_TEST_DIR)/layout.out,\
	  grep -q "fault: sign-off judged another layout" $(HANDOFF_TEST_DIR)/layout/wmr_tile.txt,\
	  a sign-off report of another layout)

.PHONY: handoff-check-selftest

# ----------------------------------------------------------------------------
# Pin comparison self-test
# ----------------------------------------------------------------------------
# The release 1.0 top's abstract is compared with copies of itself.  Each bad
# copy must fail for the change put in: one pin shape moved 48 nm north, the
# macro 0.216 um wider, and the file cut inside a pin.
HANDOFF_PIN_TEST_DIR := $(BUILD)/checks/handoff_pins_selftest
HANDOFF_PIN_TEST_LEF := $(call handoff_base,wmr).lef
HANDOFF_PIN_MOVED    := vout_valid

# $(call handoff_pin_test,NAME)
handoff_pin_test = $(call handoff_pins,$(1),$(HANDOFF_PIN_TEST_LEF),$(HANDOFF_PIN_TEST_DIR)/$(1).lef,wmr,\
  $(HANDOFF_PIN_TEST_DIR)/$(1).txt)

handoff-pins-selftest: $(HANDOFF_PIN_TEST_LEF) scripts/handoff_pins.py
	@rm -rf $(HANDOFF_PIN_TEST_DIR) && mkdir -p $(HANDOFF_PIN_TEST_DIR)
	@cp $(HANDOFF_PIN_TEST_LEF) $(HANDOFF_PIN_TEST_DIR)/design.lef
	@$(call handoff_pin_test,design) > $(HANDOFF_PIN_TEST_DIR)/design.out 2>&1 \
	  && echo "ok    handoff pins same          expected pass; got pass" \
	  || { echo "WRONG handoff pins same          expected pass"; cat $(HANDOFF_PIN_TEST_DIR)/design.out; exit 1; }
	@awk -v pin=$(HANDOFF_PIN_MOVED) '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" && !moved { $$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); moved = 1 } \
	  $$1 == "END" && $$2 == pin { inside = 0 } { print }' \
	  $(HANDOFF_PIN_TEST_LEF) > $(HANDOFF_PIN_TEST_DIR)/moved.lef
	@test "$$(diff $(HANDOFF_PIN_TEST_LEF) $(HANDOFF_PIN_TEST_DIR)/moved.lef | grep -c '^>')" = 1
	@$(call expect_failure,handoff pins moved shape  ,$(call handoff_pin_test,moved),$(HANDOFF_PIN_TEST_DIR)/moved.out,\
	  grep -q "fault: pin $(HANDOFF_PIN_MOVED): shapes differ" $(HANDOFF_PIN_TEST_DIR)/moved.txt,\
	  a moved shape of $(HANDOFF_PIN_MOVED))
	@awk '$$1 == "SIZE" && !done { $$2 = sprintf("%.3f", $$2 + 0.216); done = 1 } { print }' \
	  $(HANDOFF_PIN_TEST_LEF) > $(HANDOFF_PIN_TEST_DIR)/size.lef
	@test "$$(diff $(HANDOFF_PIN_TEST_LEF) $(HANDOFF_PIN_TEST_DIR)/size.lef | grep -c '^>')" = 1
	@$(call expect_failure,handoff pins macro size   ,$(call handoff_pin_test,size),$(HANDOFF_PIN_TEST_DIR)/size.out,\
	  grep -q "fault: macro size differs" $(HANDOFF_PIN_TEST_DIR)/size.txt,\
	  a wider macro)
	@awk '$$1 == "PIN" && $$2 == "$(HANDOFF_PIN_MOVED)" { cut = 1 } cut && $$1 == "RECT" { exit } { print }' \
	  $(HANDOFF_PIN_TEST_LEF) > $(HANDOFF_PIN_TEST_DIR)/cut.lef
	@$(call expect_failure,handoff pins cut abstract ,$(call handoff_pin_test,cut),$(HANDOFF_PIN_TEST_DIR)/cut.out,\
	  grep -q "fault: .*cut.lef.* ends inside" $(HANDOFF_PIN_TEST_DIR)/cut.txt,\
	  an abstract that ends inside a pin)

.PHONY: handoff-pins-selftest

# ----------------------------------------------------------------------------
# Release 1.2 self-test
# ----------------------------------------------------------------------------
# The grade tile's check runs on its functional mode at SS, on its hand-off
# views and on cases made from them.  Each bad case must fail for the reason
# put in: the SS Liberty view replaced by the FF one, the same file taken
# as a top's tile view against a report that lists the signed-off view,
# one pin shape moved 48 nm north and one obstruction cut 0.216 um short.
HANDOFF_GRADE_TEST_DIR    := $(BUILD)/checks/handoff_grade_selftest
HANDOFF_GRADE_TEST_VIEWS  := $(HANDOFF_DIR)/wmr_tile_1600
HANDOFF_GRADE_TEST_REPORT := $(HANDOFF_SIGNOFF_DIR)/wmr_tile_1600/report.json
HANDOFF_GRADE_TEST_LEF    := $(call handoff_base,wmr_tile_1600).lef
HANDOFF_GRADE_REFERENCE   := $(call handoff_base,wmr_tile).lef
HANDOFF_GRADE_PIN_MOVED   := east_lag_valid
HANDOFF_GRADE_OBS_LAYER   := M6

# $(call handoff_grade_case,NAME): a case folder with links to the views
handoff_grade_case = rm -rf $(HANDOFF_GRADE_TEST_DIR)/$(1) && mkdir -p $(HANDOFF_GRADE_TEST_DIR)/$(1)/views && \
  ln -s $(abspath $(HANDOFF_GRADE_TEST_VIEWS))/* $(HANDOFF_GRADE_TEST_DIR)/$(1)/views/

# $(call handoff_grade_test,NAME)
handoff_grade_dir  = $(HANDOFF_GRADE_TEST_DIR)/$(1)
handoff_grade_test = $(call handoff_check,wmr_tile_1600,$(handoff_grade_dir)/views,$(handoff_grade_dir),$(HANDOFF_GRADE_TEST_REPORT))

# $(call handoff_grade_pins,NAME)
handoff_grade_pins = $(call handoff_pins,wmr_tile_1600,$(HANDOFF_GRADE_REFERENCE),$(HANDOFF_GRADE_TEST_DIR)/$(1).lef,\
  wmr_tile,$(HANDOFF_GRADE_TEST_DIR)/$(1).txt,$(wmr_tile_1600_HANDOFF_KEEPS))

handoff-grade-selftest: HANDOFF_MODES := func
handoff-grade-selftest: HANDOFF_CHECK_CORNERS := SS
handoff-grade-selftest: $(HANDOFF_DIR)/wmr_tile_1600/MANIFEST $(HANDOFF_GRADE_REFERENCE) $(call handoff_cell_libs,SS)
	@mkdir -p $(HANDOFF_GRADE_TEST_DIR)
	@$(call handoff_grade_case,design)
	@$(call handoff_grade_test,design) > $(HANDOFF_GRADE_TEST_DIR)/design.out 2>&1 \
	  && grep -q "^wmr_tile_SS.lib .* pass$$" $(HANDOFF_GRADE_TEST_DIR)/design/wmr_tile_1600.txt \
	  && echo "ok    handoff grade design       expected pass; got pass" \
	  || { echo "WRONG handoff grade design       expected pass"; cat $(HANDOFF_GRADE_TEST_DIR)/design.out; exit 1; }
	@$(call handoff_grade_case,corner) && rm $(HANDOFF_GRADE_TEST_DIR)/corner/views/wmr_tile_SS.lib && \
	  cp $(HANDOFF_GRADE_TEST_VIEWS)/wmr_tile_FF.lib $(HANDOFF_GRADE_TEST_DIR)/corner/views/wmr_tile_SS.lib
	@$(call expect_failure,handoff grade corner      ,$(call handoff_grade_test,corner),$(HANDOFF_GRADE_TEST_DIR)/corner.out,\
	  grep -q "fault: wmr_tile_SS.lib is not of corner SS .library wmr_tile_FF" $(HANDOFF_GRADE_TEST_DIR)/corner/wmr_tile_1600.txt,\
	  an FF view in place of the SS one)
	@mkdir -p $(HANDOFF_GRADE_TEST_DIR)/macro && python3 -c 'import hashlib, json, sys; \
	  report = json.load(open(sys.argv[1])); \
	  report["inputs"]["build/wmr_tile_1600/views/wmr_tile_SS.lib"] = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	  json.dump(report, open(sys.argv[3], "w"))' \
	  $(HANDOFF_GRADE_TEST_REPORT) $(HANDOFF_GRADE_TEST_VIEWS)/wmr_tile_SS.lib $(HANDOFF_GRADE_TEST_DIR)/macro/report.json
	@$(call expect_failure,handoff grade macro view  ,\
	  python3 scripts/handoff_compare.py --level wmr_tile_1600 --signoff $(HANDOFF_GRADE_TEST_DIR)/macro/report.json \
	    --output $(HANDOFF_GRADE_TEST_DIR)/macro/wmr_tile_1600.txt \
	    --macro-liberty $(HANDOFF_GRADE_TEST_DIR)/corner/views/wmr_tile_SS.lib \
	    $(HANDOFF_GRADE_TEST_DIR)/design/wmr_tile_1600_func_SS.txt,\
	  $(HANDOFF_GRADE_TEST_DIR)/macro.out,\
	  grep -q "fault: wmr_tile_SS.lib is not the view that sign-off read" $(HANDOFF_GRADE_TEST_DIR)/macro/wmr_tile_1600.txt,\
	  a tile view other than the signed-off one)
	@cp $(HANDOFF_GRADE_TEST_LEF) $(HANDOFF_GRADE_TEST_DIR)/same.lef
	@$(call handoff_grade_pins,same) > $(HANDOFF_GRADE_TEST_DIR)/same.out 2>&1 \
	  && echo "ok    handoff grade pins same    expected pass; got pass" \
	  || { echo "WRONG handoff grade pins same    expected pass"; cat $(HANDOFF_GRADE_TEST_DIR)/same.out; exit 1; }
	@awk -v pin=$(HANDOFF_GRADE_PIN_MOVED) '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" && !moved { $$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); moved = 1 } \
	  $$1 == "END" && $$2 == pin { inside = 0 } { print }' \
	  $(HANDOFF_GRADE_TEST_LEF) > $(HANDOFF_GRADE_TEST_DIR)/moved.lef
	@test "$$(diff $(HANDOFF_GRADE_TEST_LEF) $(HANDOFF_GRADE_TEST_DIR)/moved.lef | grep -c '^>')" = 1
	@$(call expect_failure,handoff grade pin moved   ,$(call handoff_grade_pins,moved),$(HANDOFF_GRADE_TEST_DIR)/moved.out,\
	  grep -q "fault: pin $(HANDOFF_GRADE_PIN_MOVED): shapes differ" $(HANDOFF_GRADE_TEST_DIR)/moved.txt,\
	  a moved shape of $(HANDOFF_GRADE_PIN_MOVED))
	@awk -v layer=$(HANDOFF_GRADE_OBS_LAYER) '$$1 == "OBS" { inside = 1 } inside && $$1 == "LAYER" { chosen = ($$2 == layer) } \
	  chosen && $$1 == "RECT" && !cut { $$5 = sprintf("%.3f", $$5 - 0.216); cut = 1 } { print }' \
	  $(HANDOFF_GRADE_TEST_LEF) > $(HANDOFF_GRADE_TEST_DIR)/obstruction.lef
	@test "$$(diff $(HANDOFF_GRADE_TEST_LEF) $(HANDOFF_GRADE_TEST_DIR)/obstruction.lef | grep -c '^>')" = 1
	@$(call expect_failure,handoff grade obstruction ,$(call handoff_grade_pins,obstruction),\
	  $(HANDOFF_GRADE_TEST_DIR)/obstruction.out,\
	  grep -q "fault: obstructions differ .*first lost RECT $(HANDOFF_GRADE_OBS_LAYER) " $(HANDOFF_GRADE_TEST_DIR)/obstruction.txt,\
	  an obstruction cut short)

.PHONY: handoff-grade-selftest
