# ============================================================================
# wire_rings.mk : wire ring check of a routed DEF
# ============================================================================

CHECK_PYTHON ?= python3
CHECK_CASES  ?= tests/cases/checks

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The LEF files give the vias and the pin shapes, since a ring can close
# through a pin.  The top needs the SRAM and tile abstracts as well.
WIRE_RINGS_DEF    ?=
WIRE_RINGS_REPORT ?= $(BUILD)/checks/wire_rings.txt
WIRE_RINGS_LEFS   ?= $(TECH_LEF) $(CELL_LEFS) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(wildcard $(TILE_VIEWS)/wmr_tile.lef)

wire-rings:
	@test -n "$(WIRE_RINGS_DEF)" || { echo "wire rings: FAIL (WIRE_RINGS_DEF not given)"; exit 2; }
	@mkdir -p $(dir $(WIRE_RINGS_REPORT))
	@$(CHECK_PYTHON) scripts/wire_rings.py --def $(WIRE_RINGS_DEF) --lef $(WIRE_RINGS_LEFS) \
	  --report $(WIRE_RINGS_REPORT)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The bad case must fail on its four nets, the good case must pass, and a
# missing DEF must end as a failure to check.
WIRE_RINGS_TEST_DIR := $(BUILD)/checks/wire_rings
WIRE_RINGS_TEST_LEFS = $(TECH_LEF) $(CELL_LEFS)

wire-rings-selftest:
	@mkdir -p $(WIRE_RINGS_TEST_DIR)
	@$(CHECK_PYTHON) scripts/wire_rings.py --def $(CHECK_CASES)/wire_ring_bad.def --lef $(WIRE_RINGS_TEST_LEFS) \
	  > $(WIRE_RINGS_TEST_DIR)/bad.out 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "WRONG wire rings bad           expected rings (exit 1); got exit $$status"; \
	    cat $(WIRE_RINGS_TEST_DIR)/bad.out; exit 1; fi; \
	  for net in ring_wire ring_overlap ring_pin ring_bridge; do \
	    grep -q "^ring  $$net " $(WIRE_RINGS_TEST_DIR)/bad.out \
	    || { echo "WRONG wire rings bad           no ring reported on $$net"; \
	         cat $(WIRE_RINGS_TEST_DIR)/bad.out; exit 1; }; done; \
	  test "$$(grep -c '^ring ' $(WIRE_RINGS_TEST_DIR)/bad.out)" -eq 4 \
	  || { echo "WRONG wire rings bad           expected four rings"; cat $(WIRE_RINGS_TEST_DIR)/bad.out; exit 1; }; \
	  echo "ok    wire rings bad           expected rings on ring_wire, ring_overlap, ring_pin, ring_bridge; got them"
	@$(CHECK_PYTHON) scripts/wire_rings.py --def $(CHECK_CASES)/wire_ring_good.def --lef $(WIRE_RINGS_TEST_LEFS) \
	  > $(WIRE_RINGS_TEST_DIR)/good.out 2>&1 \
	  && echo "ok    wire rings good          expected pass; got pass" \
	  || { echo "WRONG wire rings good          expected pass"; cat $(WIRE_RINGS_TEST_DIR)/good.out; exit 1; }
	@$(CHECK_PYTHON) scripts/wire_rings.py --def $(WIRE_RINGS_TEST_DIR)/missing.def --lef $(WIRE_RINGS_TEST_LEFS) \
	  > $(WIRE_RINGS_TEST_DIR)/missing.out 2>&1; status=$$?; \
	  if [ $$status -eq 2 ]; then echo "ok    wire rings missing       expected no check (exit 2); got it"; \
	  else echo "WRONG wire rings missing       expected exit 2; got exit $$status"; exit 1; fi

.PHONY: wire-rings wire-rings-selftest
