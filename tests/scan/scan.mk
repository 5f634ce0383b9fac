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

SCAN_CLOCKS := clk_core clk_cfg
SCAN_LIBS   := $(LIBS_TT) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(LIB_DIR)/$(macro).lib)

# $(call scan_prepare,LEVEL,NETLIST,OUT,EXTRA)
define scan_prepare
$(SCAN_PYTHON) tests/scan/scan_prepare.py --level $(1) --netlist $(2) \
  --liberty $(SCAN_LIBS) --clocks $(SCAN_CLOCKS) \
  --chain-report $(BUILD)/$(1)/logs/place.log --report-netlist $(BUILD)/$(1)/place.v \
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
	@netlist='$(call scan_netlist,wmr_tile)'; \
	  test -n "$$netlist" || { echo "scan: FAIL, wmr_tile has no placed or routed netlist"; exit 1; }; \
	  mkdir -p $(SCAN_DIR)/wmr_tile; \
	  $(call scan_prepare,wmr_tile,$$netlist,$(SCAN_DIR)/wmr_tile) && \
	  $(call scan_run,$(SCAN_DIR)/wmr_tile)

scan-shift-top: $(SCAN_SOURCES)
	@netlist='$(call scan_netlist,wmr)'; tile='$(call scan_netlist,wmr_tile)'; \
	  test -n "$$netlist" || { echo "scan: FAIL, wmr has no placed or routed netlist"; exit 1; }; \
	  test -n "$$tile" || { echo "scan: FAIL, wmr_tile has no placed or routed netlist"; exit 1; }; \
	  mkdir -p $(SCAN_DIR)/wmr; \
	  $(call scan_prepare,wmr,$$netlist,$(SCAN_DIR)/wmr,--block-netlist $$tile) && \
	  $(call scan_run,$(SCAN_DIR)/wmr)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Two copies of the tile's netlist each break one chain: one flip-flop's scan
# input left undriven, and one flip-flop skipped.  Each must fail the trace,
# and fail the simulation against the chains of the good netlist.
SCAN_MUTANTS := open skip

scan-shift-selftest: scan-shift-tile tests/scan/break_chain.py
	@set -e; netlist='$(call scan_netlist,wmr_tile)'; \
	  for mode in $(SCAN_MUTANTS); do \
	    out=$(SCAN_DIR)/selftest/$$mode; mkdir -p $$out; \
	    $(SCAN_PYTHON) tests/scan/break_chain.py --netlist $$netlist \
	      --chains $(SCAN_DIR)/wmr_tile/chains.json --mode $$mode --out $$out/wmr_tile.v; \
	    if $(call scan_prepare,wmr_tile,$$out/wmr_tile.v,$$out/trace) > $$out/trace.log 2>&1; then \
	      echo "scan selftest: FAIL, the trace passed the $$mode mutant"; exit 1; fi; \
	    grep '^problem' $$out/trace.log | head -3; \
	    $(call scan_prepare,wmr_tile,$$out/wmr_tile.v,$$out/sim,--expect $(SCAN_DIR)/wmr_tile/chains.json) \
	      > $$out/sim_prepare.log 2>&1 || { cat $$out/sim_prepare.log; exit 1; }; \
	    if ( $(call scan_run,$$out/sim) ); then \
	      echo "scan selftest: FAIL, the simulation passed the $$mode mutant"; exit 1; fi; \
	    grep -q 'SCAN SHIFT FAIL' $$out/sim/sim.log || \
	      { echo "scan selftest: FAIL, the $$mode mutant's simulation did not finish"; exit 1; }; \
	    echo "scan selftest: $$mode mutant fails the trace and the simulation"; \
	  done; \
	  echo "SCAN SELFTEST PASS"

.PHONY: scan-shift-tile scan-shift-top scan-shift-selftest
