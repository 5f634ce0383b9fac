# ============================================================================
# scan.mk : scan shift simulation of both levels and its self-test
# ============================================================================

include tools/scan.mk

SCAN_THREADS := 2
SCAN_PYTHON  ?= python3
SCAN_DIR     := $(BUILD)/scan
SCAN_BENCH   := tests/scan/tb_scan_shift.sv
SCAN_SOURCES := tests/scan/scan_prepare.py tests/scan/liberty.py tests/scan/netlist.py $(SCAN_BENCH)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Each level is simulated from the newest netlist that its layout wrote, the
# routed one once it exists.  The chain lines of the placement log are
# compared when that log wrote the placed netlist now on disk.
scan_netlist = $(firstword $(shell ls -t $(BUILD)/$(1)/final.v $(BUILD)/$(1)/place.v 2>/dev/null))

# The top is release 1.0's (wmr), release 1.1's ECO of it
# (TOP_LEVEL=wmr_eco1) or release 1.2's timing ECO (TOP_LEVEL=wmr_1600),
# whose netlists keep the module name wmr.  The tile is release 1.0's
# (wmr_tile) or release 1.2's (TILE_LEVEL=wmr_tile_1600), module wmr_tile.
# An ECO's flow may name the log that holds its stitched chain lengths.
TOP_LEVEL                 ?= wmr
TILE_LEVEL                ?= wmr_tile
scan_module_wmr_eco1      := wmr
scan_module_wmr_1600      := wmr
scan_module_wmr_tile_1600 := wmr_tile
scan_module                = $(or $(scan_module_$(1)),$(1))
scan_chain_report          = $(or $($(1)_CHAIN_REPORT),$(BUILD)/$(1)/logs/place.log)
scan_report_netlist        = $(or $($(1)_CHAIN_NETLIST),$(BUILD)/$(1)/place.v)

# A top links the netlist of the tile level whose views it was built with,
# and refuses any other.
scan_tile_wmr_1600 := wmr_tile_1600
scan_tile           = $(or $(scan_tile_$(1)),wmr_tile)

SCAN_CLOCKS := clk_core clk_cfg
SCAN_LIBS   := $(LIBS_TT) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(LIB_DIR)/$(macro).lib)

# $(call scan_prepare,LEVEL,NETLIST,OUT,EXTRA)
define scan_prepare
$(SCAN_PYTHON) tests/scan/scan_prepare.py --level $(call scan_module,$(1)) --netlist $(2) \
  --liberty $(SCAN_LIBS) --clocks $(SCAN_CLOCKS) \
  --chain-report $(call scan_chain_report,$(1)) --report-netlist $(call scan_report_netlist,$(1)) \
  --out $(3) $(4)
endef

# $(call scan_run,OUT)
define scan_run
( $(call scan_sim,$(1)/files.f,$(SCAN_BENCH),$(1)/sim.log); status=$$?; \
  grep -E '^chain [0-9]+: .*fail|SCAN SHIFT' $(1)/sim.log || tail -20 $(1)/sim.log; \
  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(1)/sim.log )
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The top links the tile's netlist, so its tile chains are shifted through
# the tiles' own flip-flops.
scan-shift-tile: $(SCAN_SOURCES)
	@netlist='$(call scan_netlist,$(TILE_LEVEL))'; \
	  test -n "$$netlist" || { echo "scan: FAIL, $(TILE_LEVEL) has no placed or routed netlist"; exit 1; }; \
	  mkdir -p $(SCAN_DIR)/$(TILE_LEVEL); \
	  $(call scan_prepare,$(TILE_LEVEL),$$netlist,$(SCAN_DIR)/$(TILE_LEVEL)) && \
	  $(call scan_run,$(SCAN_DIR)/$(TILE_LEVEL))

scan-shift-top: $(SCAN_SOURCES)
	@netlist='$(call scan_netlist,$(TOP_LEVEL))'; tile='$(call scan_netlist,$(TILE_LEVEL))'; \
	  test '$(TILE_LEVEL)' = '$(call scan_tile,$(TOP_LEVEL))' || \
	    { echo "scan: FAIL, $(TOP_LEVEL) is built on $(call scan_tile,$(TOP_LEVEL)), not TILE_LEVEL=$(TILE_LEVEL)"; exit 1; }; \
	  test -n "$$netlist" || { echo "scan: FAIL, $(TOP_LEVEL) has no placed or routed netlist"; exit 1; }; \
	  test -n "$$tile" || { echo "scan: FAIL, $(TILE_LEVEL) has no placed or routed netlist"; exit 1; }; \
	  mkdir -p $(SCAN_DIR)/$(TOP_LEVEL); \
	  $(call scan_prepare,$(TOP_LEVEL),$$netlist,$(SCAN_DIR)/$(TOP_LEVEL),--block-netlist $$tile) && \
	  $(call scan_run,$(SCAN_DIR)/$(TOP_LEVEL))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Copies of each level's netlist break one chain of the level's own
# flip-flops, with one scan input left undriven (open) or one flip-flop
# skipped (skip).  Each must fail the trace, and fail the simulation against
# the chains of the good netlist in the broken chain and no other.  A third
# copy leaves a clock gate's test enable undriven (gate): its chains are
# whole, so only the simulation can fail it.
SCAN_MUTANTS := open skip gate

scan_block_wmr_tile      :=
scan_block_wmr_tile_1600 :=
scan_block_wmr            = --block-netlist $(call scan_netlist,$(TILE_LEVEL))
scan_block_wmr_eco1       = $(scan_block_wmr)
scan_block_wmr_1600       = $(scan_block_wmr)

# $(call scan_mutants,LEVEL)
define scan_mutants
set -e; netlist='$(call scan_netlist,$(1))'; \
  for mode in $(SCAN_MUTANTS); do \
    out=$(SCAN_DIR)/selftest/$(1)/$$mode; mkdir -p $$out; \
    $(SCAN_PYTHON) tests/scan/break_chain.py --netlist $$netlist \
      --chains $(SCAN_DIR)/$(1)/chains.json --mode $$mode --out $$out/$(1).v; \
    chain=$$(cat $$out/$(1).chain); \
    if [ $$mode != gate ]; then \
      if $(call scan_prepare,$(1),$$out/$(1).v,$$out/trace,$(scan_block_$(1))) > $$out/trace.log 2>&1; then \
        echo "scan selftest: FAIL, the trace passed the $(1) $$mode copy"; exit 1; fi; \
      grep '^problem' $$out/trace.log | cut -c1-160 | head -3; \
    fi; \
    $(call scan_prepare,$(1),$$out/$(1).v,$$out/sim,$(scan_block_$(1)) --expect $(SCAN_DIR)/$(1)/chains.json) \
      > $$out/sim_prepare.log 2>&1 || { cat $$out/sim_prepare.log; exit 1; }; \
    if $(call scan_run,$$out/sim) > $$out/run.txt; then \
      cat $$out/run.txt; echo "scan selftest: FAIL, the simulation passed the $(1) $$mode copy"; exit 1; fi; \
    head -4 $$out/run.txt; \
    if [ $$mode = gate ]; then \
      grep -q "SCAN SHIFT FAIL $(call scan_module,$(1))" $$out/sim/sim.log || \
        { echo "scan selftest: FAIL, the $(1) gate copy's simulation did not finish"; exit 1; }; \
    else \
      grep -q "SCAN SHIFT FAIL $(call scan_module,$(1))[^:]*: 1 of" $$out/sim/sim.log && \
        grep -q "^chain $$chain: .*fail" $$out/sim/sim.log || \
        { echo "scan selftest: FAIL, the $(1) $$mode copy did not fail chain $$chain alone"; exit 1; }; \
    fi; \
    echo "scan selftest: the $(1) $$mode copy fails as it must (chain $$chain)"; \
  done
endef

SCAN_SELFTEST_LEVELS      ?= $(TILE_LEVEL) $(TOP_LEVEL)
scan_target_wmr_tile      := scan-shift-tile
scan_target_wmr_tile_1600 := scan-shift-tile
scan_target_wmr           := scan-shift-top
scan_target_wmr_eco1      := scan-shift-top
scan_target_wmr_1600      := scan-shift-top

scan-shift-selftest: $(foreach level,$(SCAN_SELFTEST_LEVELS),$(scan_target_$(level))) tests/scan/break_chain.py
	@$(foreach level,$(SCAN_SELFTEST_LEVELS),$(call scan_mutants,$(level)) && ) true
	@echo "SCAN SELFTEST PASS $(SCAN_SELFTEST_LEVELS)"

.PHONY: scan-shift-tile scan-shift-top scan-shift-selftest
