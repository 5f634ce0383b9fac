# ============================================================================
# mutant_proof.mk : equivalence proofs of surviving mutants
# ============================================================================
# make -f tools/mutant_proof.mk BUILD=DIR mutant-proofs
#
# A proof synthesizes the mutated copy that tests/mutants/apply.py writes
# and proves the netlist against the reference of the unmodified unit.
# Mode replace is one way: every run of the mutant, from any power-up, is a
# run of the original.  Only exit 0 passes, and no answer (exit 2) fails.
# The self-test gives the same job two bad inputs and passes only when the
# checker reports a difference (exit 1) for each.

BUILD    ?= build
THREADS  ?= 2
GATESYN  ?= gatesyn
EQCHECK  ?= eqcheck
PROOF_WALL_S := 900

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
PROOF_LIBS   := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# unit, its RTL files and the mutated file of each proof
segment_FILES := rtl/wmr_pkg.sv rtl/wmr_clock_gate.sv rtl/wmr_isqrt.sv rtl/wmr_divider.sv rtl/wmr_segment.sv
top101_UNIT     := wmr_segment
top101_FILES    := $(segment_FILES)
top101_CLOCK    := clk
bad_state_UNIT  := wmr_segment
bad_state_FILES := $(segment_FILES)
bad_state_CLOCK := clk
top3_UNIT       := wmr_eval
top3_FILES      := rtl/wmr_pkg.sv rtl/wmr_clock_gate.sv rtl/wmr_eval.sv
top3_CLOCK      := clk_core
top3_RESET      := {reset: 1}
bad_enable_UNIT  := wmr_eval
bad_enable_FILES := $(top3_FILES)
bad_enable_CLOCK := clk_core

PROOF_DIR = $(BUILD)/mutant_proof/$(1)

# $(call mutant_proof,NAME): writes the copy, the reference, the netlist and
# the job, then runs the checker; the exit code of the checker is kept in
# eqcheck.exit
define mutant_proof
rm -rf $(call PROOF_DIR,$(1)) && mkdir -p $(call PROOF_DIR,$(1))/in
python3 tests/mutants/apply.py $(1) $(call PROOF_DIR,$(1))/mutant > /dev/null
$(GATESYN) ref --top $($(1)_UNIT) $(foreach lib,$(PROOF_LIBS),--lib $(lib)) \
  --findings $(call PROOF_DIR,$(1))/in/ref.findings -o $(call PROOF_DIR,$(1))/in/ref.v $($(1)_FILES) \
  > $(call PROOF_DIR,$(1))/ref.log 2>&1
$(GATESYN) --top $($(1)_UNIT) $(foreach lib,$(PROOF_LIBS),--lib $(lib)) --threads $(THREADS) \
  --same-polarity --stages $(call PROOF_DIR,$(1))/in/stages -o $(call PROOF_DIR,$(1))/in/net.v \
  $(foreach file,$($(1)_FILES),$(if $(filter $(notdir $(file)),$(notdir $(wildcard $(call PROOF_DIR,$(1))/mutant/*.sv))),$(call PROOF_DIR,$(1))/mutant/$(notdir $(file)),$(file))) \
  > $(call PROOF_DIR,$(1))/synth.log 2>&1
$(foreach lib,$(PROOF_LIBS),zcat -f $(lib) > $(call PROOF_DIR,$(1))/in/$(notdir $(lib:.gz=)) &&) true
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$($(1)_UNIT)'"; \
  echo "verilog_design2_top: '$($(1)_UNIT)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(PROOF_LIBS),'in/$(notdir $(lib:.gz=))'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$($(1)_CLOCK)]"; \
  echo "constants: {scan_en: 0}"; \
  $(if $($(1)_RESET),echo "reset: $($(1)_RESET)"; echo "reset_cycles: 2";) \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(PROOF_WALL_S)"; \
  echo "report_json: eqcheck.json"; } > $(call PROOF_DIR,$(1))/job.yaml
cd "$$(realpath $(call PROOF_DIR,$(1)))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
  echo $$? > eqcheck.exit; tail -n 2 eqcheck.log
endef

comma := ,
space := $(subst ,, )

mutant-proof-%:
	@echo "mutant proof: $*"
	@$(call mutant_proof,$*)
	@test "$$(cat $(call PROOF_DIR,$*)/eqcheck.exit)" = 0

# Each bad input must be reported as different (exit 1); no answer fails.
mutant-proof-selftest:
	@echo "mutant proof self-test: bad_state, bad_enable"
	@$(call mutant_proof,bad_state)
	@test "$$(cat $(call PROOF_DIR,bad_state)/eqcheck.exit)" = 1
	@$(call mutant_proof,bad_enable)
	@test "$$(cat $(call PROOF_DIR,bad_enable)/eqcheck.exit)" = 1

# The checker gave no answer (exit 2) on top3, in mode reset and in mode
# replace with the reset named, so its target fails and stays out of the
# list; tests/mutants/eval_proof.sh takes that proof to the open prover.
mutant-proofs: mutant-proof-selftest mutant-proof-top101

.PHONY: mutant-proofs mutant-proof-selftest
