# ============================================================================
# route_gate.mk : self-test of the final stages' routing gate
# ============================================================================
# The final scripts of the tile (flow/lib/final.tcl) and of the top
# (flow/wmr/final.tcl) run on copies of the levels' routed databases in
# build/checks/route_gate, clean and with the wires of three signal nets cut
# (tests/faults/cut_wires.tcl), against the project's pending list or a
# stand-in that lists both levels (tests/cases/route_gate/pending_listed):
#
#   cut          project's list   FAIL, outputs renamed to final.rejected.*
#   cut_listed   stand-in list    pass as open
#   clean_listed stand-in list    FAIL on the row under which nothing fails
#   clean        project's list   pass
#
# The levels' own flows must have run: the self-test builds nothing of them.
ROUTE_GATE_BUILD  := $(BUILD)
ROUTE_GATE_DIR    := $(BUILD)/checks/route_gate
ROUTE_GATE_LISTED := tests/cases/route_gate/pending_listed
ROUTE_GATE_LEVELS := wmr_tile wmr
ROUTE_GATE_CASES  := cut cut_listed clean_listed clean

route_gate_script_wmr_tile := flow/lib/final.tcl
route_gate_script_wmr      := flow/wmr/final.tcl
route_gate_pending_cut          := signoff/pending
route_gate_pending_cut_listed   := $(ROUTE_GATE_LISTED)
route_gate_pending_clean_listed := $(ROUTE_GATE_LISTED)
route_gate_pending_clean        := signoff/pending
route_gate_expect_cut           := FAIL
route_gate_expect_cut_listed    := open
route_gate_expect_clean_listed  := FAIL
route_gate_expect_clean         := pass

# $(call route_gate_rule,CASE,LEVEL).  The case's folder stands in for the
# build folder, so that the level's folder in it is the stage's LEVEL_DIR.
define route_gate_rule
route-gate-$(1)-$(2): BUILD := $(ROUTE_GATE_DIR)/$(1)
route-gate-$(1)-$(2): THREADS = 4
route-gate-$(1)-$(2):
	@src=$(ROUTE_GATE_BUILD)/$(2); dir=$(ROUTE_GATE_DIR)/$(1)/$(2); \
	  test -f $$$$src/route.odb || { echo "WRONG route gate $(1) $(2): $$$$src/route.odb missing"; exit 1; }; \
	  rm -rf $$$$dir && mkdir -p $$$$dir/logs $$$$dir/reports && \
	  if [ -f $$$$src/power_sources.toml ]; then cp $$$$src/power_sources.toml $$$$dir/; fi && \
	  $(if $(filter cut%,$(1)),CUT_DB_IN=$$$$src/route.odb CUT_DB_OUT=$$$$dir/route.odb \
	    $$(call layout,$(2),tests/faults/cut_wires.tcl,cut) \
	    || { echo "WRONG route gate $(1) $(2): the cut failed"; tail -n 5 $$$$dir/logs/cut.log; exit 1; },\
	    cp $$$$src/route.odb $$$$dir/route.odb)
	@dir=$(ROUTE_GATE_DIR)/$(1)/$(2); \
	  ROUTE_GATE_PENDING=$(route_gate_pending_$(1)) TILE_VIEWS=$(ROUTE_GATE_BUILD)/wmr_tile/views \
	  $$(call layout,$(2),$(route_gate_script_$(2)),final); status=$$$$?; \
	  verdict=$$$$(grep -o '^route gate: [A-Za-z]*' $$$$dir/logs/final.log | tail -n 1 | cut -d' ' -f3); \
	  case $(route_gate_expect_$(1)) in \
	    FAIL) expected=1; test -f $$$$dir/final.rejected.odb && test ! -f $$$$dir/final.odb || expected=renamed ;; \
	    *) expected=0 ;; \
	  esac; \
	  if [ "$$$$verdict" = "$(route_gate_expect_$(1))" ] && [ "$$$$expected" = "$$$$status" ]; then \
	    echo "ok    route gate $(1) $(2): expected $(route_gate_expect_$(1)); got $$$$(grep '^route gate:' $$$$dir/logs/final.log | tail -n 1)"; \
	  else \
	    echo "WRONG route gate $(1) $(2): expected $(route_gate_expect_$(1)) (exit $$$$expected); got '$$$$verdict', exit $$$$status"; \
	    tail -n 15 $$$$dir/logs/final.log; exit 1; \
	  fi
.PHONY: route-gate-$(1)-$(2)
endef

$(foreach case,$(ROUTE_GATE_CASES),$(foreach level,$(ROUTE_GATE_LEVELS),\
  $(eval $(call route_gate_rule,$(case),$(level)))))

# The cases run one after the other, so that the log reads in order.
route-gate-selftest:
	@status=0; $(foreach level,$(ROUTE_GATE_LEVELS),$(foreach case,$(ROUTE_GATE_CASES),\
	  $(MAKE) --no-print-directory route-gate-$(case)-$(level) || status=1;)) exit $$status

.PHONY: route-gate-selftest
