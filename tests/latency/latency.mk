# ============================================================================
# latency.mk : video latency of the routed netlists, both levels
# ============================================================================

include tools/latency.mk

LATENCY_THREADS ?= 4
LATENCY_TIMEOUT ?= 600
LATENCY_PYTHON  ?= python3
LATENCY_DIR      = $(BUILD)/latency
LATENCY_SOURCES := tests/latency/latency_prepare.py tests/latency/tb_latency_tile.sv \
                   tests/latency/tb_latency_top.sv tests/scan/liberty.py tests/scan/netlist.py

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The top is simulated from its routed netlist, else its placed one, with
# the routed tile netlist in every tile and the project's SRAM models.
TILE_LEVEL              ?= wmr_tile
latency_netlist_wmr      = $(firstword $(wildcard $(BUILD)/wmr/final.v $(BUILD)/wmr/place.v))
latency_netlist_wmr_tile = $(wildcard $(BUILD)/wmr_tile/final.v)

latency_block_wmr_tile =
latency_block_wmr      = --block-netlist $(latency_netlist_$(TILE_LEVEL))

# Release 1.1's ECO of the top (TOP_LEVEL=wmr_eco1) is simulated from its
# routed netlist, whose module is wmr, with the patched copy's package.
TOP_LEVEL                 ?= wmr
latency_netlist_wmr_eco1   = $(wildcard $(BUILD)/wmr_eco1/final.v)
latency_block_wmr_eco1     = $(latency_block_wmr)
latency_module_wmr_eco1   := wmr
latency_package_wmr_eco1  := $(ECO1_SRC)/rtl/wmr_pkg.sv
latency_source_wmr_eco1   := $(ECO1_SRC)/.applied

# Release 1.2's tile and top (TILE_LEVEL=wmr_tile_1600 TOP_LEVEL=wmr_1600)
# are timing ECOs with release 1.1's function, so they take the patched
# copy's package too.  The top links the grade's tile and no other.
latency_netlist_wmr_tile_1600  = $(wildcard $(BUILD)/wmr_tile_1600/final.v)
latency_block_wmr_tile_1600    =
latency_module_wmr_tile_1600  := wmr_tile
latency_package_wmr_tile_1600 := $(ECO1_SRC)/rtl/wmr_pkg.sv
latency_source_wmr_tile_1600  := $(ECO1_SRC)/.applied
latency_netlist_wmr_1600       = $(wildcard $(BUILD)/wmr_1600/final.v)
latency_block_wmr_1600         = $(latency_block_wmr)
latency_module_wmr_1600       := wmr
latency_package_wmr_1600      := $(ECO1_SRC)/rtl/wmr_pkg.sv
latency_source_wmr_1600       := $(ECO1_SRC)/.applied
latency_tile_wmr_1600         := wmr_tile_1600

latency_module             = $(or $(latency_module_$(1)),$(1))
latency_package            = $(or $(latency_package_$(1)),rtl/wmr_pkg.sv)
latency_tile               = $(or $(latency_tile_$(1)),wmr_tile)

# A level with a design file runs at the core clock period given there, and
# the others at the bench's default of release 1.0's period.
latency_period = $(if $(wildcard designs/$(1).json),$(shell python3 -c \
  'import json,sys; print(*[c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"])' \
  designs/$(1).json))
latency_plusargs = $(addprefix +period_ns=,$(call latency_period,$(1)))

LATENCY_LIBS   = $(LIBS_TT)
LATENCY_MACROS = $(wildcard tb/macros/*.sv)

latency_bench_wmr_tile      := tb_latency_tile
latency_bench_wmr_tile_1600 := tb_latency_tile
latency_bench_wmr           := tb_latency_top
latency_bench_wmr_eco1      := tb_latency_top
latency_bench_wmr_1600      := tb_latency_top

# $(call latency_prepare,LEVEL,NETLIST,OUT)
define latency_prepare
$(LATENCY_PYTHON) tests/latency/latency_prepare.py --level $(call latency_module,$(1)) --netlist $(2) \
  $(latency_block_$(1)) --liberty $(LATENCY_LIBS) --macro-models $(LATENCY_MACROS) \
  --package $(call latency_package,$(1)) --specification doc/specification.rst \
  --bench tests/latency/$(latency_bench_$(1)).sv --out $(3)
endef

# A run passes only when the simulator exits 0 within the time limit and the
# log holds the bench's pass line.
# $(call latency_run,LEVEL,OUT)
define latency_run
( start=$$(date +%s); \
  timeout $(LATENCY_TIMEOUT) $(call latency_sim,$(2)/files.f,$(latency_bench_$(1)),$(2)/sim.log,$(call latency_plusargs,$(1))); \
  status=$$?; \
  grep -E '^latency:|LATENCY (PASS|FAIL)' $(2)/sim.log || tail -20 $(2)/sim.log; \
  echo "latency: simulation ended with status $$status after $$(( $$(date +%s) - start )) s"; \
  test $$status -eq 0 && grep -q '^LATENCY PASS $(call latency_module,$(1)):' $(2)/sim.log )
endef

# $(call latency_level,LEVEL)
define latency_level
netlist='$(latency_netlist_$(1))'; \
  test -n "$$netlist" || { echo "latency: FAIL, $(1) has no netlist"; exit 1; }; \
  test -n '$(latency_netlist_$(TILE_LEVEL))' || { echo "latency: FAIL, $(TILE_LEVEL) has no routed netlist"; exit 1; }; \
  $(call latency_prepare,$(1),$$netlist,$(LATENCY_DIR)/$(1)) && \
  $(call latency_run,$(1),$(LATENCY_DIR)/$(1))
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
latency-tile: $(LATENCY_SOURCES) $(latency_source_$(TILE_LEVEL))
	@$(call latency_level,$(TILE_LEVEL))

latency-top: $(LATENCY_SOURCES) $(latency_source_$(TOP_LEVEL))
	@test '$(TILE_LEVEL)' = '$(call latency_tile,$(TOP_LEVEL))' || \
	  { echo "latency: FAIL, $(TOP_LEVEL) is built on $(call latency_tile,$(TOP_LEVEL)), not TILE_LEVEL=$(TILE_LEVEL)"; exit 1; }
	@$(call latency_level,$(TOP_LEVEL))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A copy of each level's netlist has one video pipeline register bypassed,
# so that its bit runs one cycle early: the tile's lag group valid register
# at the west port, and the valid register of one stage of the top's lag
# delay.  The same bench, which passes on the netlist first, must fail on
# the copy, and must finish to say so.
LATENCY_BYPASS_wmr_tile      := u_ctrl.s9_lag_valid
LATENCY_BYPASS_wmr_tile_1600 := $(LATENCY_BYPASS_wmr_tile)
LATENCY_BYPASS_wmr           := u_video_in.g_lag[5].stage_valid
LATENCY_BYPASS_wmr_eco1      := $(LATENCY_BYPASS_wmr)
LATENCY_BYPASS_wmr_1600      := $(LATENCY_BYPASS_wmr)

# $(call latency_bypass,LEVEL)
define latency_bypass
out=$(LATENCY_DIR)/selftest/$(1); mkdir -p $$out; \
  { $(LATENCY_PYTHON) tests/latency/bypass_register.py --netlist $(latency_netlist_$(1)) \
      --instance '$(LATENCY_BYPASS_$(1))' --out $$out/$(1).v && \
    $(call latency_prepare,$(1),$$out/$(1).v,$$out) > $$out/prepare.log; } || \
    { cat $$out/prepare.log; echo "latency selftest: FAIL, no bypassed copy of $(1)"; exit 1; }; \
  if $(call latency_run,$(1),$$out) > $$out/run.txt; then \
    cat $$out/run.txt; echo "latency selftest: FAIL, the $(1) bench passed the bypassed copy"; exit 1; fi; \
  grep -E 'LATENCY FAIL|measured' $$out/run.txt; \
  grep -q 'LATENCY FAIL $(call latency_module,$(1)):' $$out/sim.log || \
    { tail -20 $$out/run.txt; echo "latency selftest: FAIL, the $(1) bench did not finish on the copy"; exit 1; }; \
  echo "latency selftest: the $(1) copy with $(LATENCY_BYPASS_$(1)) bypassed fails as it must"
endef

# The levels run one after another, so that the check keeps to its threads.
latency-selftest: $(LATENCY_SOURCES) tests/latency/bypass_register.py $(latency_source_$(TOP_LEVEL)) \
  $(latency_source_$(TILE_LEVEL))
	@test '$(TILE_LEVEL)' = '$(call latency_tile,$(TOP_LEVEL))' || \
	  { echo "latency: FAIL, $(TOP_LEVEL) is built on $(call latency_tile,$(TOP_LEVEL)), not TILE_LEVEL=$(TILE_LEVEL)"; exit 1; }
	@$(call latency_level,$(TILE_LEVEL))
	@$(call latency_level,$(TOP_LEVEL))
	@$(call latency_bypass,$(TILE_LEVEL))
	@$(call latency_bypass,$(TOP_LEVEL))
	@echo "LATENCY SELFTEST PASS $(TILE_LEVEL) $(TOP_LEVEL)"

.PHONY: latency-tile latency-top latency-selftest
