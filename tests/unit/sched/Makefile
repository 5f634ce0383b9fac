# ============================================================================
# Makefile : scheduler unit test
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_sched
SEEDS ?= 1 2 3 4 5

FILES := $(addprefix $(ROOT)/,$(shell cat sched.f))

# Every seed must print PASS; a missing line or a failed run fails the target.
test: $(BUILD)/Vtb_sched
	@for seed in $(SEEDS); do \
	  $(BUILD)/Vtb_sched +seed=$$seed > $(BUILD)/seed_$$seed.log 2>&1 || { cat $(BUILD)/seed_$$seed.log; exit 1; }; \
	  grep -q '^PASS tb_sched' $(BUILD)/seed_$$seed.log || { cat $(BUILD)/seed_$$seed.log; exit 1; }; \
	  grep -E "^(PASS|curve|longest)" $(BUILD)/seed_$$seed.log; \
	done

$(BUILD)/Vtb_sched: $(FILES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module tb_sched -Mdir $(BUILD) -o Vtb_sched $(FILES) > $(BUILD).log 2>&1 \
	  || { cat $(BUILD).log; exit 1; }

.PHONY: test
